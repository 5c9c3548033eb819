# Narrowing of a reset pulse from the reset pins to the reset flops, at one corner
# The pulse's falling and rising edges take the same path, so the narrowing at
# a flop is its falling arrival less its rising one, with no derate. In func
# the pins reach only the synchronizers; with test_mode at 1 they reach every
# flop through the bypass.
set corner $::env(CORNER)
set level $::env(LEVEL)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set kit_copies $::env(KIT_COPIES)

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit_copies/sky130_sram_2kbyte_1rw1r_32x512_8.lib
if {$level eq "read_until_filter"} {
    read_liberty $kit_copies/sky130_sram_1kbyte_1rw1r_32x256_8.lib
    read_liberty macro/readout_macro_$corner.lib
    read_liberty $::env(CLUSTER_LIB)
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Reset pins as the only start points
create_clock -name reset_source -period 100
set ports [get_ports [expr {$level eq "read_until_filter" ? {rst_n cfg_rst_n} : {rst_n}}]]
set_input_delay 0 -clock reset_source $ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set flops [get_pins -hierarchical */RESET_B]
set flops [concat $flops [get_pins -hierarchical */SET_B]]
set endpoints [dict create flops $flops]
if {$level eq "read_until_filter"} {
    dict set endpoints cluster_pins [get_pins u_cluster*/rst_n]
}

proc arrivals {path} {
    set result {}
    foreach line [split [exec cat $path] "\n"] {
        if {[regexp {^(\S+)\s+\(\S+\)\s+\S+\s+(-?[0-9.]+)\s} $line -> pin arrival]} {
            dict set result $pin $arrival
        }
    }
    return $result
}

set out [open $::env(OUT) w]
foreach mode {func shift} {
    set test [expr {$mode eq "shift"}]
    set_case_analysis $test [get_ports test_mode]
    set_case_analysis $test [get_ports scan_en]
    dict for {kind pins} $endpoints {
        # In func the clusters take the synchronized reset, which starts at a flop
        if {$kind eq "cluster_pins" && $mode eq "func"} continue
        set count [llength $pins]
        set report $::env(OUT).$mode.$kind
        report_checks -fall_from $ports -to $pins -path_delay max -unconstrained \
            -group_path_count $count -endpoint_path_count 1 -format end > $report.fall
        report_checks -rise_from $ports -to $pins -path_delay max -unconstrained \
            -group_path_count $count -endpoint_path_count 1 -format end > $report.rise
        set falls [arrivals $report.fall]
        set rises [arrivals $report.rise]
        if {[dict size $falls] == 0 || [dict size $falls] != [dict size $rises]} {
            error "reset pulse: $mode $kind: [dict size $falls] falling and [dict size $rises] rising arrivals read"
        }
        set worst -1e9
        set worst_pin ""
        dict for {pin fall} $falls {
            set narrowing [expr {$fall - [dict get $rises $pin]}]
            if {$narrowing > $worst} {
                set worst $narrowing
                set worst_pin $pin
            }
        }
        puts $out [format "%-17s %-5s %-13s %-12s %5d  %6.3f ns at %s" $level $mode $corner $kind [dict size $falls] $worst $worst_pin]
    }
}
close $out
