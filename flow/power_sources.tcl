# Feed points of the static IR check at both levels, written as TOML
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/read_until_filter/final.odb"}]
set out $::env(OUT)
read_db $database

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set nets {VDD VSS}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc toml_sources {net points} {
    set lines [list "sources.$net = \["]
    foreach point $points {
        lappend lines "    \[\"[lindex $point 0]\", [lindex $point 1], [lindex $point 2]\],"
    }
    lappend lines "\]"
    return [join $lines "\n"]
}

# Strap ends at the die's west and east edges
# Each point lies half a strap width inside the edge, so that a square feed of
# the strap's width covers the end.
set top_points {}
foreach net_name $nets {
    set points {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            if {[$box getDX] <= [$box getDY]} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set half [expr {[$box getDY] / 2}]
            if {[$box xMin] == [$die xMin]} { lappend points [list met5 [microns [expr {[$die xMin] + $half}]] [microns $y]] }
            if {[$box xMax] == [$die xMax]} { lappend points [list met5 [microns [expr {[$die xMax] - $half}]] [microns $y]] }
        }
    }
    set points [lsort -unique $points]
    if {[llength $points] == 0} {
        puts "Error: no met5 strap of $net_name ends at the die's west or east edge"
        exit 1
    }
    dict set top_points $net_name [lsort -real -index 2 [lsort -real -index 1 $points]]
    puts "$net_name: [llength $points] strap ends at the west and east edges"
}

# met5 crossings over one cluster copy
# A lower-row copy is the default, since the raw bus band over its middle has
# no met5 straps. Every via from met5 down to met4 inside the copy's outline
# lands on one of its supply pins, and its centre is taken into the cluster's
# own frame by the copy's inverse transform.
set cluster_name [expr {[info exists ::env(CLUSTER)] ? $::env(CLUSTER) : "u_cluster3"}]
set cluster [$block findInst $cluster_name]
if {$cluster eq "NULL"} {
    puts "Error: no instance $cluster_name"
    exit 1
}
set outline [$cluster getBBox]
set transform [$cluster getTransform]
$transform invert
set cluster_points {}
foreach net_name $nets {
    set points {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "met4" || [[$via getTopLayer] getName] ne "met5"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x <= [$outline xMin] || $x >= [$outline xMax] || $y <= [$outline yMin] || $y >= [$outline yMax]} continue
            set point [odb::Point]
            $point setX $x
            $point setY $y
            $transform apply $point
            lappend points [list met4 [microns [$point getX]] [microns [$point getY]]]
        }
    }
    set points [lsort -unique $points]
    if {[llength $points] == 0} {
        puts "Error: no met5 strap of $net_name meets $cluster_name"
        exit 1
    }
    dict set cluster_points $net_name [lsort -real -index 1 [lsort -real -index 2 $points]]
    puts "$net_name: [llength $points] crossings over $cluster_name ([$cluster getOrient])"
}

# TOML blocks
file mkdir $out
foreach {level point_sets note} [list \
        read_until_filter $top_points "met5 strap ends on the west and east edges" \
        pe_cluster $cluster_points "crossings of the top's met5 straps over $cluster_name"] {
    set file [open $out/$level.toml w]
    puts $file "# Written by flow/power_sources.tcl: $note"
    puts $file "\[power\]"
    foreach net_name $nets {
        puts $file [toml_sources $net_name [dict get $point_sets $net_name]]
    }
    close $file
}
