# SRAM paths at the sign-off derate and at the reserve factors, one level, mode and corner
#
# The kit gives these macros a typical view only. At ss every SRAM delay and
# setup check is stretched by R_SLOW, and at ff every SRAM delay is shortened by
# R_FAST while the setup checks keep R_SLOW and the hold checks, which are
# negative, also shrink by R_FAST and so come nearer to zero. Instance derates take precedence over the SDC's 10% on the
# library cell, so the sign-off SDC is read unchanged.

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

foreach name {OUT LEVEL MODE CORNER R_SLOW R_FAST MODEL_HOLD KIT_COPIES} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(LEVEL)
set r_slow $::env(R_SLOW)
set r_fast $::env(R_FAST)
set model_hold $::env(MODEL_HOLD)
foreach value [list $r_slow $r_fast $model_hold] {
    if {![string is double -strict $value]} { fail "R_SLOW, R_FAST and MODEL_HOLD must be numbers" }
}
# A factor that shrinks the reserve below the SDC's own derate is no reserve.
if {$r_slow < 1.80 || $r_fast <= 0 || $r_fast >= 0.90} {
    fail "R_SLOW $r_slow must be at least 1.80 and R_FAST $r_fast between 0 and 0.90"
}
set output_hold [expr {$model_hold * $r_fast}]

# Slow or fast by the corner's process
set classes {ss slow tt typical ff fast}
set process [lindex [split $::env(CORNER) _] 0]
if {![dict exists $classes $process]} { fail "CORNER $::env(CORNER) is not an ss, tt or ff corner" }
set corner_class [dict get $classes $process]

# Design of the level
if {$level eq "flat"} {
    source checks/load_flat.tcl
    set memories {u_capture.u_event_store.u_event_store0.u_sram u_capture.u_event_store.u_event_store1.u_sram
        u_tile_control.u_spill.u_sram}
    foreach cluster {u_cluster0 u_cluster1 u_cluster2 u_cluster3} {
        lappend memories $cluster/u_reference_bank.u_sram
    }
} else {
    foreach name {NETLIST SPEF CLOCKS} {
        if {![info exists ::env($name)]} { fail "$name is not set" }
    }
    set corner $::env(CORNER)
    set mode $::env(MODE)
    set kit $::env(PDK_ROOT)/sky130A/libs.ref
    set views [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
        $::env(KIT_COPIES)/sky130_sram_2kbyte_1rw1r_32x512_8.lib]
    if {$level eq "read_until_filter"} {
        if {![info exists ::env(CLUSTER_VIEW)]} { fail "CLUSTER_VIEW is not set" }
        lappend views $::env(KIT_COPIES)/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
            macro/readout_macro_$corner.lib $::env(CLUSTER_VIEW)
        set memories {u_capture.u_event_store.u_event_store0.u_sram u_capture.u_event_store.u_event_store1.u_sram
            u_tile_control.u_spill.u_sram}
    } elseif {$level eq "pe_cluster"} {
        set memories {u_reference_bank.u_sram}
    } else {
        fail "LEVEL $level is not pe_cluster, read_until_filter or flat"
    }
    foreach path [concat $views $::env(NETLIST) $::env(SPEF)] {
        if {![file readable $path]} { fail "cannot read $path" }
    }
    set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
    foreach view $views {
        read_liberty $view
    }
    read_verilog $::env(NETLIST)
    link_design $level
    read_spef $::env(SPEF)
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
    read_sdc constraints/$level.sdc

    # Every driver with a load annotated, tie cells apart
    set out $::env(OUT)
    file mkdir $out
    report_parasitic_annotation -report_unannotated > $out/annotation_${level}_${mode}_$corner.rpt
    set annotation [read [open $out/annotation_${level}_${mode}_$corner.rpt]]
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        fail "annotation report not understood ($out/annotation_${level}_${mode}_$corner.rpt)"
    }
    set unannotated {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { fail "annotation report names $name, which is not in the design" }
        if {![catch {get_property $pin lib_pin_name} lib_pin] && $lib_pin in {HI LO}} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend unannotated $name
        }
    }
}
set name ${level}_${mode}_$::env(CORNER)
set failures {}
if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] loaded nets without parasitics: [join [lrange $unannotated 0 4] {, }]"
}

# Pin groups of one macro
# A read port is timed from its data outputs to the capture register, every
# other group into the macro. A group whose every pin is held by a tie cell or
# by case analysis has no path and reads as tied, and a read port whose outputs
# drive nothing reads as unused.
set groups {dout0 dout1 addr0 addr1 din0 wmask0 csb0 csb1 web0}
proc group_pins {memory group} {
    return [get_pins -quiet $memory/${group}*]
}
proc unused {pins} {
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { return 0 }
        if {$net ne "" && [llength [get_ports -quiet -of_objects $net]]} { return 0 }
    }
    return 1
}
proc tied {pins} {
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return 0 }
        set constant 0
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {![catch {get_property $driver lib_pin_name} lib_pin] && $lib_pin in {HI LO}} { set constant 1 }
        }
        if {!$constant} {
            set value [sta::pin_sim_logic_value $pin]
            if {$value ni {0 1}} { return 0 }
        }
    }
    return 1
}

# Worst path of each group and side
proc worst {memory group side} {
    set pins [group_pins $memory $group]
    set delay [dict get {setup max hold min} $side]
    set through [expr {[string match dout* $group] ? "-through" : "-to"}]
    set ends [find_timing_paths $through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}

set results [dict create]
proc measure {pass} {
    global memories groups results failures name
    foreach memory $memories {
        if {[get_cells -quiet $memory] eq ""} {
            lappend failures "$name: no SRAM $memory"
            continue
        }
        foreach group $groups {
            set pins [group_pins $memory $group]
            if {![llength $pins]} {
                lappend failures "$name: $memory has no pins $group*"
                continue
            }
            foreach side {setup hold} {
                set path [worst $memory $group $side]
                if {![llength $path]} {
                    if {[string match dout* $group] && [unused $pins]} {
                        set path {unused - -}
                    } elseif {![string match dout* $group] && [tied $pins]} {
                        set path {tied - -}
                    } else {
                        lappend failures "$name: $memory $group has no $side path and is not tied"
                        set path {missing - -}
                    }
                }
                dict set results $memory $group $side $pass $path
            }
        }
    }
}

# Sign-off derate, from the SDC
measure signoff

# Reserve derate on every SRAM instance
foreach memory $memories {
    set cell [get_cells $memory]
    if {$corner_class eq "fast"} {
        set_timing_derate -cell_delay -early $r_fast $cell
        set_timing_derate -cell_delay -late 1.10 $cell
    } else {
        set_timing_derate -cell_delay -early 0.90 $cell
        set_timing_derate -cell_delay -late $r_slow $cell
    }
    set_timing_derate -cell_check -late $r_slow $cell
    set_timing_derate -cell_check -early [expr {$corner_class eq "fast" ? $r_fast : 1.0}] $cell
}
measure reserve

# Read data hold after the next read
# The Liberty views time the read data only from the falling edge, but the
# kit's model drives it unknown a short time after the next rising edge of
# its read clock. A capture that loads on that edge needs the data to hold
# for the capture's required time less the clock's early arrival at the
# macro and the wire and logic after it, taken for every bit and edge. That
# figure is held to the model's MODEL_HOLD times R_FAST.
set output_rows {}
foreach memory $memories {
    foreach port {0 1} {
        set pins [group_pins $memory dout$port]
        if {![llength $pins] || [unused $pins]} continue
        set clock_rise [get_property [get_pins $memory/clk$port] arrival_min_rise]
        if {![string is double -strict $clock_rise] || abs($clock_rise) > 1e20} {
            lappend failures "$name: $memory/clk$port has no clock arrival"
            continue
        }
        set worst_need -1e30
        set worst_end ""
        foreach pin $pins {
            foreach edge {-rise_through -fall_through} {
                set ends [find_timing_paths $edge $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
                if {![llength $ends]} continue
                set end [lindex $ends 0]
                set out_arrival ""
                foreach point [get_property $end points] {
                    if {[get_property $point pin] eq $pin} { set out_arrival [get_property $point arrival] }
                }
                if {$out_arrival eq ""} {
                    lappend failures "$name: [get_full_name $pin] is not on its own hold path"
                    continue
                }
                set need [expr {$out_arrival - [get_property $end slack] - $clock_rise}]
                if {$need > $worst_need} {
                    set worst_need $need
                    set worst_end [get_full_name [get_property $end endpoint]]
                }
            }
        }
        if {$worst_end eq ""} {
            lappend failures "$name: $memory dout$port has no hold path for the output hold"
            continue
        }
        lappend output_rows [list $memory dout$port $worst_need $worst_end]
        if {$worst_need > $output_hold} {
            lappend failures [format "%s: %s dout%s needs its read data held %.3f ns after clk%s rises, over %.3f" \
                $name $memory $port $worst_need $port $output_hold]
        }
    }
}

# Clock pins: pulse widths and period
# Instance derates do not reach these checks, so the Liberty limits are read
# and scaled here. The widths leave out clock reconvergence pessimism.
set clock_rows {}
set period [get_property [get_clocks clk] period]
foreach memory $memories {
    set cell [get_property [get_cells $memory] ref_name]
    set view $::env(KIT_COPIES)/$cell.lib
    if {![file readable $view]} { fail "cannot read $view" }
    set text [read [open $view]]
    set limits {}
    foreach kind {min_pulse_width minimum_period} {
        set pattern [string map [list KIND $kind] {timing_type\s*:\s*"?KIND"?\s*;[^\}]*values\s*\(\s*"([0-9.eE+-]+)}]
        set values [regexp -all -inline $pattern $text]
        if {![llength $values]} { fail "$view: no $kind" }
        set largest 0
        foreach {- value} $values { if {$value > $largest} { set largest $value } }
        dict set limits $kind $largest
    }
    foreach port {0 1} {
        set pin [get_pins $memory/clk$port]
        set arrivals {}
        foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
            set value [get_property $pin $property]
            if {![string is double -strict $value] || abs($value) > 1e20} {
                lappend failures "$name: $memory/clk$port has no clock arrival"
                set arrivals {}
                break
            }
            lappend arrivals $value
        }
        if {![llength $arrivals]} continue
        lassign $arrivals rise_late rise_early fall_late fall_early
        set high [expr {$fall_early - $rise_late}]
        set low [expr {$period + $rise_early - $fall_late}]
        set width [expr {min($high, $low)}]
        if {$width <= 0 || max($high, $low) >= $period} {
            lappend failures "$name: $memory/clk$port pulse widths $high and $low ns not understood"
            continue
        }
        foreach factor [list 1.0 $r_slow] pass {signoff reserve} {
            dict set clock_slack $pass [expr {$width - $factor * [dict get $limits min_pulse_width]}]
            dict set period_slack $pass [expr {$period - $factor * [dict get $limits minimum_period]}]
        }
        lappend clock_rows [list $memory clk$port $width [dict get $clock_slack signoff] [dict get $clock_slack reserve] \
            [dict get $period_slack signoff] [dict get $period_slack reserve]]
        if {[dict get $clock_slack reserve] < 0 || [dict get $period_slack reserve] < 0} {
            lappend failures "$name: $memory/clk$port pulse width or period fails at the reserve"
        }
    }
}

# Evidence that the reserve took effect: the slowest capture's SRAM arc
set evidence $::env(OUT)/${name}_capture.rpt
report_checks -path_delay max -through [get_pins [lindex $memories 0]/dout*] -digits 3 -format full_clock_expanded \
    > $evidence
report_checks -path_delay min -through [get_pins [lindex $memories 0]/dout*] -digits 3 >> $evidence
report_checks -path_delay max -to [get_pins [lindex $memories 0]/addr*] -digits 3 >> $evidence
report_checks -path_delay min -to [get_pins [lindex $memories 0]/addr*] -digits 3 >> $evidence
set text [read [open $evidence]]
if {![regexp -line {library setup time} $text]} { fail "$name: no setup check in $evidence" }

# One row a macro, group and side
set table [open $::env(OUT)/$name.txt w]
puts $table "# SRAM paths, $level, $mode, $::env(CORNER), R_SLOW $r_slow, R_FAST $r_fast, slack in ns"
# The last column is the factor at which the slack would reach zero, drawn
# through both measurements, with delays starting from the SDC's 1.10 or 0.90
# and checks from 1.0. A hold at ff that no positive factor breaks reads none.
puts $table [format "%-48s %-6s %-5s %9s %9s %7s  %s" macro group side signoff reserve "zero at" \
    "startpoint -> endpoint at the reserve"]
set worst_reserve 1e30
foreach memory $memories {
    foreach group $groups {
        foreach side {setup hold} {
            if {![dict exists $results $memory $group $side reserve]} continue
            lassign [dict get $results $memory $group $side signoff] before
            lassign [dict get $results $memory $group $side reserve] after start end
            set zero -
            if {[string is double -strict $before] && [string is double -strict $after] && $before > $after} {
                set factor [expr {$corner_class eq "fast" && $side eq "hold" ? $r_fast : $r_slow}]
                set base [expr {[string match dout* $group] ? ($corner_class eq "fast" && $side eq "hold" ? 0.90 : 1.10) : 1.0}]
                set zero [expr {$base + ($factor - $base) * $before / ($before - $after)}]
                set zero [expr {$zero > 0 ? [format %.2f $zero] : "none"}]
            }
            puts $table [format "%-48s %-6s %-5s %9s %9s %7s  %s -> %s" $memory $group $side $before $after $zero \
                $start $end]
            if {[string is double -strict $after]} {
                if {$after < $worst_reserve} { set worst_reserve $after }
                if {$after < 0} { lappend failures "$name: $memory $group $side slack $after ns at the reserve" }
            }
        }
    }
}

# The reserve must move every path that it stretches
foreach memory $memories {
    foreach group $groups {
        foreach side {setup hold} {
            if {![dict exists $results $memory $group $side reserve]} continue
            set before [lindex [dict get $results $memory $group $side signoff] 0]
            set after [lindex [dict get $results $memory $group $side reserve] 0]
            if {![string is double -strict $after]} continue
            set moves [expr {$side eq "setup" ? $corner_class ne "fast" || ![string match dout* $group] \
                : $corner_class eq "fast"}]
            if {$moves && $after >= $before} {
                lappend failures "$name: $memory $group $side slack did not fall at the reserve ($before, $after)"
            }
        }
    }
}

puts $table ""
puts $table [format "# Read data hold needed after the next read clock edge, against %.3f ns" $output_hold]
foreach row $output_rows {
    puts $table [format "%-48s %-6s %9.3f  %s" {*}$row]
}
puts $table ""
puts $table [format "# Clock pins: narrowest pulse, pulse width and period slack, sign-off and x%s" $r_slow]
foreach row $clock_rows {
    puts $table [format "%-48s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f" {*}$row]
}
close $table
puts [read [open $::env(OUT)/$name.txt]]

foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures]} { exit 1 }
puts [format "sram reserve %s: pass, worst slack %.3f ns at the reserve" $name $worst_reserve]
