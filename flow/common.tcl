# Views and settings shared by every stage of both levels

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set kit_copies $::env(KIT_COPIES)

set_thread_count $::env(THREADS)
source tools/hooks.tcl

# Views
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit_copies/sky130_sram_2kbyte_1rw1r_32x512_8.lef
if {$level eq "read_until_filter"} {
    read_lef $kit_copies/sky130_sram_1kbyte_1rw1r_32x256_8.lef
    read_lef $::env(MACRO_LEF)
    read_lef $::env(CLUSTER_LEF)
}

# Corners
# Setup is worst at ss_n40C_1v60, where most cells' rising outputs are slowest
# at 1.60 V, so that corner is the one that synthesis and the stages before
# the clock tree see, unless a stage names another (timing views). From the
# clock tree on, stages load every slow and fast corner that sign-off times,
# so that repair sees setup at both ss temperatures and hold at both ff ones
# in one session. The SRAMs have a typical view only, which serves every
# corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $::env(SYNTH_CORNER)}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
proc corner_view {file corner_name} {
    regsub {_(ss|tt|ff)_[0-9n]+C_[0-9]v[0-9]+\.lib$} $file "_$corner_name.lib"
}
# Slow corners take the maximum extraction rules, fast ones the minimum
proc corner_extremity {corner_name} {
    dict get {ss max tt nom ff min} [string range $corner_name 0 1]
}
foreach corner_name $corners {
    set views [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib \
        $kit_copies/sky130_sram_2kbyte_1rw1r_32x512_8.lib]
    if {$level eq "read_until_filter"} {
        lappend views $kit_copies/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
            [corner_view $::env(MACRO_LIB) $corner_name] [corner_view $::env(CLUSTER_LIB) $corner_name]
    }
    foreach view $views {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner_name $view
        } else {
            read_liberty $view
        }
    }
}

# Cells kept out of repair
set_dont_use {*probe* *lpflow* *__sdf* *__sedf* *__edf* *__dlx* *__dlr* *__dlclkp* *__einv* *__ebuf* *__buf_16}

proc load_stage {stage} {
    global build level
    read_db $build/$stage.odb
    utl::teeStringBegin
    read_sdc constraints/$level.sdc
    set ::sdc_messages [utl::teeStringEnd]
    source $::platform/setRC.tcl
    # The top's long nets (reset, scan enable, the hops to the clusters and the
    # macro) are routed on met3 and met4, so its estimates take those layers in
    # place of the platform's met1, which would chain a buffer every 150 um.
    if {$level eq "read_until_filter"} {
        set_wire_rc -signal -layers {met3 met4}
    }
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
}

# Routing layers
proc set_level_layers {} {
    if {$::level eq "pe_cluster"} {
        set_routing_layers -signal met1-met4 -clock met3-met4
    } else {
        set_routing_layers -signal met1-met5 -clock met3-met5
    }
}

# Sum of standard-cell area, each flop counted as its scan twin
proc scan_cell_area {} {
    set db [ord::get_db]
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} { set master [$db findMaster $twin] }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[$db getTech] getDbUnitsPerMicron]
    return [expr {double($area) / $dbu / $dbu}]
}

proc scan_twin {name} {
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9])$} $name -> base]} {
        return sky130_fd_sc_hd__s$base
    }
    return ""
}

# Core area less each macro and its halo
proc free_core_area {halo} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set area [expr {double([$core dx]) * [$core dy]}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set area [expr {$area - ([$box getDX] + 2 * $halo * $dbu) * ([$box getDY] + 2 * $halo * $dbu)}]
    }
    return [expr {$area / $dbu / $dbu}]
}

# Setup and hold summary of a stage, and its worst paths
proc report_timing_summary {prefix} {
    set report [open $prefix.timing.rpt w]
    puts $report [format "setup WNS %.3f ns, TNS %.3f ns" [worst_slack -max] [total_negative_slack -max]]
    puts $report [format "hold WNS %.3f ns, TNS %.3f ns" [worst_slack -min] [total_negative_slack -min]]
    close $report
    puts [exec cat $prefix.timing.rpt]
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
        -digits 3 > $prefix.paths.rpt
    report_design_area
}

# Scan enable tree: depth and largest fanout of its nets
proc report_scan_enable {prefix} {
    set report [open $prefix.scan_en.rpt w]
    set nets [list [list [[[ord::get_db_block] findBTerm scan_en] getNet] 0]]
    set depth 0
    set largest 0
    set sinks 0
    while {[llength $nets]} {
        lassign [lindex $nets 0] net level
        set nets [lrange $nets 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {$output eq "NULL"} { set output [$inst findITerm Y] }
            if {[regexp {__(clk)?(buf|inv|bufinv|bufbuf)_} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [list [$output getNet] [expr {$level + 1}]]
            } else {
                incr sinks
            }
        }
        puts $report "level $level [$net getName] $loads"
        set depth [expr {max($depth, $level)}]
        set largest [expr {max($largest, $loads)}]
    }
    close $report
    puts "scan_en tree: $sinks pins, [expr {$depth + 1}] level(s), largest fanout $largest"
}

# Stage input checks
# The stage stops with exit 1 on a name in the constraints that matches
# nothing, a gap that check_setup finds, a macro that is off the grid, outside
# the core (or the die, for those in edge_macros) or over another one, and a
# supply pin or grid left unconnected. Ports that reach only analog pins carry
# no timing, so check_setup's findings on them are dropped, and so are those
# on spare cells, whose flops have their clock pins tied low until an ECO
# takes them. Only fixed cells (taps) are held clear of the macros, since
# global placement may still overlap them.
proc check_stage_inputs {edge_macros} {
    set failures {}
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]

    # Constraints
    foreach line [split $::sdc_messages "\n"] {
        if {[regexp {not found|does nothing} $line]} { lappend failures "constraints: $line" }
    }
    set analog {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
        set only_analog 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "ANALOG"} { set only_analog 0 }
        }
        if {$only_analog} { lappend analog [$bterm getName] }
    }
    utl::teeStringBegin
    check_setup -verbose
    set findings [utl::teeStringEnd]
    set heading ""
    foreach line [split $findings "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            if {$name ni $analog && ![string match spare_* $name]} { lappend failures "check_setup: $heading $name" }
        } elseif {[string trim $line] ne ""} {
            set heading [string trim $line]
        }
    }

    # Macros
    set grid [$tech getManufacturingGrid]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend blocks $inst }
    }
    foreach inst $blocks {
        set name [$inst getName]
        set box [$inst getBBox]
        set area [expr {$name in $edge_macros ? $die : $core}]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "macro $name: not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend failures "macro $name: off the manufacturing grid"
        }
        if {[$box xMin] < [$area xMin] || [$box yMin] < [$area yMin] || [$box xMax] > [$area xMax] || [$box yMax] > [$area yMax]} {
            lappend failures [format "macro %s: (%.2f %.2f) (%.2f %.2f) outside the %s" $name \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
                [expr {$name in $edge_macros ? "die" : "core"}]]
        }
        foreach other $blocks {
            if {[$other getName] <= $name} continue
            set other_box [$other getBBox]
            if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
                lappend failures "macro $name: overlaps [$other getName]"
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
        set box [$inst getBBox]
        foreach macro $blocks {
            set macro_box [$macro getBBox]
            if {[$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax] && [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax]} {
                lappend failures "macro [$macro getName]: cell [$inst getName] placed over it"
            }
        }
    }

    # Supplies
    set supplies {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            } elseif {[$net getName] ni $supplies} {
                lappend supplies [$net getName]
            }
        }
    }
    foreach net_name $supplies {
        if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
            lappend failures "supply: grid of $net_name ($message)"
        }
    }

    foreach failure [lrange $failures 0 49] {
        puts "FAIL  $failure"
    }
    if {[llength $failures]} {
        puts "[llength $failures] stage input fault(s)"
        exit 1
    }
    puts "stage inputs: constraints, macros and supplies clean"
}

# Clock arrival at every block's clock pins against the mean at the registers
proc report_clock_arrivals {file} {
    set report [open $file w]
    foreach clock [all_clocks] {
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {[[$inst getMaster] isBlock]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            set sum [expr {$sum + $arrival}]
            incr count
        }
        if {$count} {
            puts $report [format "%-8s registers %5d  mean arrival %.3f ns" [get_name $clock] $count [expr {$sum / $count}]]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![regexp {^clk[0-9]?$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            puts $report [format "%-48s arrival %.3f .. %.3f ns" [get_full_name $pin] \
                [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        }
    }
    close $report
    puts [exec cat $file]
}

# ECO helpers
proc eco_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Each extremity's rules are extracted once and read for every loaded corner
proc extract_corners {rules prefix} {
    set extremities [lsort -unique [lmap corner_name $::corners { corner_extremity $corner_name }]]
    foreach extremity $extremities {
        extract_parasitics -ext_model_file $rules.$extremity.calibre
        write_spef ${prefix}_$extremity.spef
    }
    foreach corner_name $::corners {
        read_spef -corner $corner_name ${prefix}_[corner_extremity $corner_name].spef
    }
}

proc eco_extract {rules} {
    extract_corners $rules $::build/eco
}

# Every placed cell is locked, so legalization moves only new ones
proc eco_lock_placement {} {
    set ::eco_locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::eco_locked $inst
        }
    }
}

proc eco_unlock_placement {} {
    foreach inst $::eco_locked {
        $inst setPlacementStatus PLACED
    }
}

# Delay cells beside the given input pins, each entry {pin hold_slack}.
# Only the new cells may move in legalization, and only the nets whose pins
# changed lose their wires before the incremental routes.
proc eco_delay_cells {entries cell top_layer} {
    global build
    if {![llength $entries]} {
        puts "eco: no delay cell needed"
        return
    }
    set block [ord::get_db_block]
    global_route -start_incremental
    eco_lock_placement
    set touched_nets {}
    set count 0
    foreach entry $entries {
        lassign $entry name slack
        set iterm [$block findITerm $name]
        set box [$iterm getBBox]
        set location [list [expr {[$box xMin] / 1000.0 - 3.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        lappend touched_nets [[$iterm getNet] getName]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location $location \
            -buffer_name eco_hold_$count -net_name eco_hold_net_$count
        puts [format "delay cell at %s (hold %.3f ns)" $name $slack]
        incr count
    }
    detailed_placement
    eco_unlock_placement
    foreach name [lsort -unique $touched_nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer met1 -top_routing_layer $top_layer -verbose 1
}

proc eco_report_changes {before path} {
    set report [open $path w]
    set added 0
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            puts $report "added    $name $master"
            incr added
        } elseif {[dict get $before $name] ne $master} {
            puts $report "resized  $name [dict get $before $name] -> $master"
            incr changed
        }
    }
    set removed 0
    dict for {name master} $before {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} {
            puts $report "removed  $name $master"
            incr removed
        }
    }
    close $report
    puts "eco: $added cell(s) added, $changed resized, $removed removed"
    puts [exec cat $path]
}

# Repeaters over macros
# Timing-driven global placement leaves the repeaters of its own repair on
# each net's straight line, over a macro or in its halo, and legalization then
# throws them up to 700 um. Every repeater tree with a member there is taken
# out before legalization, with one inverter kept where loads need the
# inverted value, and repair_design buffers those nets again from legal
# places.
proc is_repeater {inst} {
    expr {[regexp {__(clk)?(buf|inv|bufbuf|bufinv)_[0-9]+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"}
}
proc repeater_output {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}
proc repeater_input {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
    return NULL
}
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}
proc remove_stranded_repeaters {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - 20000}] [expr {[$box yMin] - 20000}] [expr {[$box xMax] + 20000}] [expr {[$box yMax] + 20000}]]
    }
    set roots {}
    foreach inst [$block getInsts] {
        if {![is_repeater $inst]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside 0
        foreach b $boxes { lassign $b x0 y0 x1 y1; if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1; break } }
        if {!$inside} continue
        set net [[repeater_input $inst] getNet]
        while 1 {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
            set net [[repeater_input [$driver getInst]] getNet]
        }
        if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
        dict set roots [$net getName] 1
    }
    set removed 0
    set inverters 0
    foreach root_name [dict keys $roots] {
        set root [$block findNet $root_name]
        set even {}
        set odd {}
        set doomed {}
        set queue [list [list $root 0]]
        while {[llength $queue]} {
            lassign [lindex $queue 0] net parity
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_repeater $inst]} {
                    lappend doomed $inst
                    set flip [string match *inv* [[$inst getMaster] getName]]
                    lappend queue [list [[repeater_output $inst] getNet] [expr {$parity ^ $flip}]]
                } elseif {$net ne $root} {
                    if {$parity} { lappend odd $iterm } else { lappend even $iterm }
                }
            }
            foreach bterm [$net getBTerms] {
                if {$net eq $root} continue
                if {$parity} { lappend odd $bterm } else { lappend even $bterm }
            }
        }
        set dead_nets {}
        foreach inst $doomed {
            set out [[repeater_output $inst] getNet]
            if {$out ne "NULL"} { lappend dead_nets $out }
            odb::dbInst_destroy $inst
            incr removed
        }
        foreach pin $even { $pin disconnect; $pin connect $root }
        if {[llength $odd]} {
            set driver [net_driver $root]
            set place [expr {$driver ne "NULL" ? [[$driver getInst] getLocation] : {0 0}}]
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_2] "kept_inverter_$inverters"]
            set net [odb::dbNet_create $block "kept_net_$inverters"]
            [$inverter findITerm A] connect $root
            [$inverter findITerm Y] connect $net
            $inverter setLocation {*}$place
            $inverter setPlacementStatus PLACED
            foreach pin $odd { $pin disconnect; $pin connect $net }
            incr inverters
        }
        foreach net $dead_nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
    }
    puts "repeater trees over macros: [dict size $roots] nets, $removed repeaters removed, $inverters inverters kept"
}

# Legalization moves
# Each cell's move is measured from its place after the repair, and the cells
# moved over 20 um are listed with the area around them: over a macro, in its
# 20 um halo, in a channel (two halos), in a placement blockage, or in plain
# rows.
proc record_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set places [$inst getName] [$inst getLocation] }
    }
    return $places
}

proc add_moves {moves places} {
    set block [ord::get_db_block]
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign $place x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance == 0} continue
        if {[dict exists $moves $name]} {
            lassign [dict get $moves $name] total start
            dict set moves $name [list [expr {$total + $distance}] $start]
        } else {
            dict set moves $name [list $distance $place]
        }
    }
    return $moves
}

proc area_of {x y macros blockages} {
    set halos {}
    foreach {name x0 y0 x1 y1} $macros {
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return "over $name" }
        if {$x >= $x0 - 20.0 && $x <= $x1 + 20.0 && $y >= $y0 - 20.0 && $y <= $y1 + 20.0} { lappend halos $name }
    }
    if {[llength $halos] > 1} { return "channel [join $halos /]" }
    if {[llength $halos]} { return "halo [lindex $halos 0]" }
    foreach {x0 y0 x1 y1} $blockages {
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return blockage }
    }
    return rows
}

proc write_displacement {path moves} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    }
    set blockages {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blockages {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    }

    set rows {}
    dict for {name move} $moves {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign $move distance start
        set master [$inst getMaster]
        set half_x [expr {[$master getWidth] / 2.0}]
        set half_y [expr {[$master getHeight] / 2.0}]
        lassign $start x0 y0
        lassign [$inst getLocation] x1 y1
        lappend rows [list [expr {double($distance) / $dbu}] $name [string map {sky130_fd_sc_hd__ {}} [$master getName]] \
            [expr {($x0 + $half_x) / $dbu}] [expr {($y0 + $half_y) / $dbu}] [expr {($x1 + $half_x) / $dbu}] [expr {($y1 + $half_y) / $dbu}]]
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    set over_20 0
    set over_100 0
    foreach row $rows {
        if {[lindex $row 0] > 20.0} { incr over_20 }
        if {[lindex $row 0] > 100.0} { incr over_100 }
    }
    set largest [expr {[llength $rows] ? [lindex $rows 0 0] : 0.0}]

    set report [open $path w]
    puts $report "cells moved      [llength $rows]"
    puts $report "over 20 um       $over_20"
    puts $report "over 100 um      $over_100"
    puts $report [format "largest move     %.1f um" $largest]
    puts $report ""
    puts $report [format "%8s  %-52s %-12s %-15s  %-15s  %s" "move um" cell master "from x y" "to x y" "area before, after"]
    foreach row $rows {
        lassign $row distance name master x0 y0 x1 y1
        if {$distance <= 20.0} break
        puts $report [format "%8.1f  %-52s %-12s %7.1f %7.1f  %7.1f %7.1f  %s, %s" $distance $name $master \
            $x0 $y0 $x1 $y1 [area_of $x0 $y0 $macros $blockages] [area_of $x1 $y1 $macros $blockages]]
    }
    close $report
    puts [format "legalization: %d cells moved over 20 um, %d over 100 um, largest %.1f um" $over_20 $over_100 $largest]
}
