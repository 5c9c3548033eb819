# PE cluster partition, modes func and shift
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# Clock
if {$mode eq "shift"} {
    set period 40.0
} else {
    set period 10.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The reference bank has a typical view only, so it is timed at every corner
# with 10% either way in place of the 5% of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Test controls
# test_mode and scan_en are static in either mode, so they are held constant
# to time the functional paths in func and the shift paths in shift.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set data_inputs [all_inputs -no_clocks]
# A timing model for the top is written without the driving cell, which would
# otherwise be counted into every arc of the model.
if {![info exists ::timing_model_build]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_transition 0.75 [current_design]

# Port budgets
# Each chain hop is register to register across the top: 3.5 ns inside each
# cluster, 2.64 ns at the top and the setup uncertainty. Shift splits its
# period the same way, with 10 ns inside each cluster.
# rst_n comes from the top's reset synchronizer at the mouth of the central
# channel, so it is given 4.5 ns outside and the rest inside, where the reset
# tree reaches every flop of the cluster.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
    set port_delay [expr {$period - 10.0 - 0.36}]
    set reset_delay $port_delay
} else {
    set port_delay [expr {$period - 3.5 - 0.36}]
    set reset_delay 4.5
}
set_input_delay {*}$outside -max $port_delay [get_ports {chain_in_* ref_in_* scan_in* test_mode scan_en}]
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
