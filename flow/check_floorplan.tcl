# Floorplan and scan check of a placed level
# CHECK_BAD=1 spoils the layout in memory first (a cluster pin moved to the
# wrong edge, or at the top a cluster turned and a raw_in pin moved) and adds
# a long legalization move, so the check is seen to fail on a bad layout.
source flow/common.tcl
source flow/scan.tcl
read_db $build/place_detail.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set halo 20.0
set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? {pass} : {FAIL}}]  $text"
    if {!$ok} { incr ::failures }
}
proc microns {value} {
    expr {double($value) / $::dbu}
}
proc move_pin {name x y} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    $bpin setPlacementStatus PLACED
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x $y [expr {$x + 300}] [expr {$y + 300}]
}

if {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD)} {
    if {$level eq "pe_cluster"} {
        move_pin chain_in_valid [expr {[$die xMax] - 300}] 100000
    } else {
        set cluster [$block findInst u_cluster2]
        $cluster setPlacementStatus PLACED
        $cluster setOrient R0
        move_pin {raw_in[0]} [expr {[$die xMax] - 300}] 300000
    }
}

# Cells clear of a macro's halo
proc cells_in_halo {macro} {
    set box [$macro getBBox]
    set margin [expr {round($::halo * $::dbu) - 1}]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin
            && [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} { incr count }
    }
    return $count
}

if {$level eq "pe_cluster"} {

    # Utilization
    # The outline holds the cells after scan at 50%. Placement repair adds
    # buffers and upsizes cells, so the placed figure may lie up to 6% above.
    set utilization [expr {100.0 * [scan_cell_area] / [free_core_area $halo]}]
    verdict [expr {$utilization >= 47.0 && $utilization <= 56.0}] [format "placed utilization %.1f%% of the core less the bank and its halo (47 to 56)" $utilization]

    # Bank: orientation, north edge, keep-out
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { set bank $inst }
    }
    verdict [expr {[$bank getOrient] eq "MX"}] "bank orientation [$bank getOrient] (MX, read port south)"
    set north_gap [microns [expr {[[$block getCoreArea] yMax] - [[$bank getBBox] yMax]}]]
    verdict [expr {$north_gap >= $halo && $north_gap <= $halo + 3.0}] [format "bank %.1f um below the core's north edge" $north_gap]
    verdict [expr {[cells_in_halo $bank] == 0}] "[cells_in_halo $bank] cells inside the bank's 20 um halo"

} else {

    # Cluster array
    # A 2x2 serpentine: u_cluster0 and u_cluster1 R0 in the upper row, west to
    # east, u_cluster2 and u_cluster3 R180 in the lower row, east to west, with
    # channels of at most 40 um between them.
    foreach {name orientation} {u_cluster0 R0 u_cluster1 R0 u_cluster2 R180 u_cluster3 R180} {
        set inst [$block findInst $name]
        verdict [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient] ($orientation)"
        set box($name) [$inst getBBox]
    }
    set vertical [microns [expr {[$box(u_cluster0) yMin] - [$box(u_cluster3) yMax]}]]
    set upper [microns [expr {[$box(u_cluster1) xMin] - [$box(u_cluster0) xMax]}]]
    set lower [microns [expr {[$box(u_cluster2) xMin] - [$box(u_cluster3) xMax]}]]
    set aligned [expr {[$box(u_cluster0) xMin] == [$box(u_cluster3) xMin] && [$box(u_cluster1) xMin] == [$box(u_cluster2) xMin]
        && [$box(u_cluster0) yMin] == [$box(u_cluster1) yMin] && [$box(u_cluster3) yMin] == [$box(u_cluster2) yMin]}]
    verdict $aligned "clusters in a 2x2 grid: u_cluster0 north-west, u_cluster1 north-east, u_cluster2 south-east, u_cluster3 south-west"
    verdict [expr {$vertical > 0 && $vertical <= 40.0 && $upper > 0 && $upper <= 40.0 && $lower > 0 && $lower <= 40.0}] \
        [format "channels %.1f um between the rows, %.1f and %.1f um between the columns (at most 40)" $vertical $upper $lower]

    # Readout macro
    set readout [$block findInst u_readout]
    verdict [expr {[[$readout getBBox] yMax] == [$die yMax] && [$readout getOrient] eq "R0"}] \
        "u_readout abuts the north edge, [$readout getOrient] (R0, analog pins north)"
    verdict [expr {[cells_in_halo $readout] == 0}] "[cells_in_halo $readout] cells inside the readout macro's 20 um halo"
}

# Legalization moves
# Every legal row lies outside the macros' 20 um halos and the 40 um channels
# are all halo, so a cell that global placement leaves in the rows needs a
# short move. A cell left over a macro or in its halo must go at least to the
# halo's nearest edge, and may go 20 um beyond. Any other move over 100 um
# means a cell thrown far, and fails. Tie cells are the exception, since the
# legalizer carries them to the block pins that they tie.
set displacement $build/place_detail.displacement.rpt
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set halo_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    lappend halo_boxes [list [expr {[$outline xMin] / double($dbu) - 20.0}] [expr {[$outline yMin] / double($dbu) - 20.0}] \
        [expr {[$outline xMax] / double($dbu) + 20.0}] [expr {[$outline yMax] / double($dbu) + 20.0}]]
}
proc way_out {x y boxes} {
    set way 0.0
    foreach halo_box $boxes {
        lassign $halo_box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set way [tcl::mathfunc::max $way [tcl::mathfunc::min [expr {$x - $x0}] [expr {$x1 - $x}] [expr {$y - $y0}] [expr {$y1 - $y}]]]
        }
    }
    return $way
}
if {![file readable $displacement]} {
    verdict 0 "no legalization report ($displacement)"
} else {
    set text [read [open $displacement]]
    if {![regexp -line {^cells moved\s+(\d+)$} $text -> moved] || ![regexp -line {^over 20 um\s+(\d+)$} $text -> over_20]
        || ![regexp -line {^over 100 um\s+(\d+)$} $text -> over_100] || ![regexp -line {^largest move\s+([0-9.]+) um$} $text -> largest]} {
        verdict 0 "legalization report not understood ($displacement)"
    } else {
        set long_moves {}
        foreach {- distance name master x y} [regexp -all -inline -line {^\s*([0-9.]+)\s+(\S+)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s} $text] {
            if {$distance > 100.0} { lappend long_moves [list $distance $name $master $x $y] }
        }
        if {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD)} {
            lappend long_moves {150.0 spoiled_buffer buf_4 1.0 1.0}
            incr over_100
        }
        if {[llength $long_moves] != $over_100} {
            verdict 0 "legalization report lists [llength $long_moves] moves over 100 um, its count says $over_100"
        } else {
            set thrown {}
            set out_of_macros 0
            foreach move $long_moves {
                lassign $move distance name master x y
                if {$master eq "conb_1"} continue
                if {$distance <= [way_out $x $y $halo_boxes] + 20.0} {
                    incr out_of_macros
                    continue
                }
                lappend thrown $move
            }
            set names [lmap move [lrange $thrown 0 2] { format "%s %s %.1f um" [lindex $move 1] [lindex $move 2] [lindex $move 0] }]
            verdict [expr {[llength $thrown] == 0}] [format "legalization: %d of %d cells moved over 20 um, %d over 100 um (%d out of a macro's halo, %d tie cells), largest %.1f um%s" \
                $over_20 $moved $over_100 $out_of_macros [expr {$over_100 - $out_of_macros - [llength $thrown]}] $largest \
                [expr {[llength $thrown] ? " ([join $names {, }])" : ""}]]
        }
    }
}

# Pin sides
proc side_of {bterm} {
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    return north
}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$level eq "pe_cluster"} {
        switch -glob $name {
            chain_in_* - ref_in_* - scan_in* { set expected west }
            chain_out_* - ref_out_* - scan_out* { set expected east }
            default { set expected south }
        }
    } else {
        switch -glob $name {
            raw_in* { set expected west }
            raw_out* { set expected east }
            analog_* { set expected north }
            default { set expected south }
        }
    }
    if {[side_of $bterm] ne $expected} { lappend wrong $name }
}
verdict [expr {![llength $wrong]}] "pins on their edges (wrong: [lrange $wrong 0 4])"

# Scan chains
# Each chain is walked back from its scan_out port through buffers, inverters,
# scan flops (SCD) and, at the top, the clusters' own chains, until it reaches
# its scan_in port. A chain keeps to one clock, and a synchronizer's first
# stage is always followed by its own second stage.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
set flop_count [llength [scan_flops_by_place]]
set chain_count [expr {$level eq "pe_cluster" ? 4 : 8}]
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set clusters {}
    while {$net ne $start} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] && [[$driver getMTerm] getName] eq "scan_out\[$chain\]"} {
            lappend clusters [$inst getName]
            set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
        } elseif {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|bufinv|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            puts "       chain $chain stops at [$inst getName] ([[$inst getMaster] getName])"
            break
        }
    }
    set text "chain $chain: [llength $flops] flops"
    if {[llength $clusters]} { append text " and [join [lreverse $clusters] {, }]" }
    verdict [expr {$net eq $start}] "$text from scan_in\[$chain\] to scan_out\[$chain\]"
    incr chained [llength $flops]

    if {$level eq "read_until_filter"} {
        set expected [expr {$chain < 4 ? {u_cluster3 u_cluster2 u_cluster1 u_cluster0} : {}}]
        verdict [expr {$clusters eq $expected}] "chain $chain passes [expr {[llength $expected] ? "the clusters in chain order" : "no cluster"}]"
        set clocks [lsort -unique [lmap inst $flops { clock_port_of $inst }]]
        set clock [expr {$chain == 7 ? "cfg_clk" : "clk"}]
        verdict [expr {$clocks eq $clock || ![llength $flops]}] "chain $chain on $clock alone (clocks: $clocks)"
    }

    # The walk runs backwards, so a first stage must come right after its second.
    set broken {}
    set later ""
    foreach inst $flops {
        if {[string match *first_stage* [$inst getName]]
            && ($later eq "" || [$later getName] ne [string map {first_stage second_stage} [$inst getName]])} {
            lappend broken [$inst getName]
        }
        set later $inst
    }
    if {[llength $broken]} { verdict 0 "chain $chain leaves a synchronizer's first stage for another flop ([lindex $broken 0])" }
}
verdict [expr {$chained == $flop_count}] "$chained of $flop_count scan flops on the chains"

# Routing layers
set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set expected_layer [expr {$level eq "pe_cluster" ? "met4" : "met5"}]
verdict [expr {$top_layer ne "NULL" && [$top_layer getName] eq $expected_layer}] \
    "routing layers up to [expr {$top_layer eq "NULL" ? "unset" : [$top_layer getName]}] ($expected_layer)"

puts "$failures check(s) failed"
if {$failures} { exit 1 }
