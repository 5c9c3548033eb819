# Functional ECO, step 2: place the new cells, every other cell held
source flow/common.tcl
set ::clock_tree_built 1
load_stage edit
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set release_cells [dict create]
foreach inst [$block getInsts] { dict set release_cells [$inst getName] 1 }
set release_masters [eco_masters]

# Fill comes out and goes back after routing. Its cells are named by row and
# site, so the gaps that no new cell takes are filled exactly as before.
remove_fillers

# Targets
# Each new cell goes to the mean place of the pins it shares a net with,
# leaving out wide nets (clock, reset, scan enable), whose pins are spread
# over the die. Cells that meet only other new cells take their places from
# those, so the mean is taken a few times over.
set new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend new_cells $inst }
}
puts "eco: [llength $new_cells] cell(s) to place"
set targets [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $targets [$other_inst getName]]} {
                    lassign [dict get $targets [$other_inst getName]] x y
                } elseif {[$other_inst getPlacementStatus] in {NONE UNPLACED}} {
                    continue
                } else {
                    set box [$other getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set targets [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Targets over a macro or its halo go to the nearest point outside it
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {25 * $dbu}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
dict for {name target} $targets {
    lassign $target x y
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set choices [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
    }
    dict set targets $name [list $x $y]
}

# Legalization with every other cell locked
eco_lock_placement
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
eco_unlock_placement
check_placement -verbose

set report [open $build/place.moves.rpt w]
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set move [expr {(abs($placed_x + [[$inst getMaster] getWidth] / 2 - $x) + abs($placed_y + [[$inst getMaster] getHeight] / 2 - $y)) / double($dbu)}]
    puts $report [format "%-50s %8.1f %8.1f  moved %6.1f um" [$inst getName] [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] $move]
}
close $report
puts [exec cat $build/place.moves.rpt]

# Repair of the new logic
# Cells and nets of the release are held, so repair can only size the new
# cells and buffer the nets that the edit touched. Several new cones gather
# terms from far apart (the read data multiplexer, the stale compare), and
# the eject command still runs to its register beside the readout macro.
set edited [split [string trim [exec cat $build/edit.nets]] "\n"]
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [lsearch -exact $edited [$net getName]] >= 0} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
# The new nets are routed on met1 to met3 around the held wiring, so they
# are estimated on met2 and met3 rather than on the top's usual met3 and met4.
set_wire_rc -signal -layers {met2 met3}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.5 -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 0.1
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_cells { $inst setDoNotTouch 0 }

eco_lock_placement
foreach inst [$block getInsts] {
    if {![dict exists $release_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
eco_unlock_placement
check_placement -verbose

# Nets to route again: those the edit touched and those of every new cell
set names $edited
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
    }
}
set out [open $build/place.cells w]
puts $out [string trim [exec cat $build/edit.cells]]
foreach inst [$block getInsts] {
    if {![dict exists $release_cells [$inst getName]]} { puts $out [$inst getName] }
}
close $out
set out [open $build/place.nets w]
puts $out [join [lsort -unique $names] "\n"]
close $out
puts "eco: [llength [lsort -unique $names]] net(s) to route"
eco_report_changes $release_masters $build/place.changes.rpt

# Timing before routing
estimate_parasitics -placement
report_timing_summary $build/place
save_stage place
