# Texoma-RUF top level, modes func and shift
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# Clocks
if {$mode eq "shift"} {
    set core_period 40.0
    set config_period 40.0
} else {
    set core_period 10.0
    set config_period 50.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.36 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk cfg_clk}]
}

# Crossings between clk and cfg_clk
# The request and acknowledge levels pass two-flop synchronizers, and address,
# data and read data are held by the handshake while they cross. The clocks
# are asynchronous, so hold is not checked and the setup check is replaced by
# one clk period of wire and logic, which keeps the skew between the bits of a
# qualified bus well under the two cycles of synchronizer latency.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they are timed at every corner with
# 10% either way in place of the 5% of the cells.
foreach memory {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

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
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# Port groups by clock
set core_inputs [get_ports {raw_in[*] result_ready rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {raw_out[*] result_valid result_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set config_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_rst_n scan_in[7]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$config_outside -min 0.0 $config_inputs
set_output_delay {*}$config_outside -min 0.0 $config_outputs

if {$mode eq "shift"} {

    # Shift: every port 10 ns outside
    set_input_delay {*}$core_outside -max 10.0 $core_inputs
    set_output_delay {*}$core_outside -max 10.0 $core_outputs
    set_input_delay {*}$config_outside -max 10.0 $config_inputs
    set_output_delay {*}$config_outside -max 10.0 $config_outputs

} else {

    # Raw-sample bus
    set_input_delay {*}$core_outside -max 5.0 [get_ports {raw_in[*]}]
    set_output_delay {*}$core_outside -max 5.0 [get_ports {raw_out[*]}]

    # Result to the host link
    set_input_delay {*}$core_outside -max 4.0 [get_ports result_ready]
    set_output_delay {*}$core_outside -max 4.0 [get_ports {result_valid result_data[*]}]

    # Register port
    set_input_delay {*}$config_outside -max 20.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
    set_output_delay {*}$config_outside -max 20.0 [get_ports {cfg_ack cfg_rdata[*]}]

    # Resets and scan ports, half the period of their clock
    set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set_output_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_input_delay {*}$config_outside -max [expr {$config_period / 2}] [get_ports {cfg_rst_n scan_in[7]}]
    set_output_delay {*}$config_outside -max [expr {$config_period / 2}] [get_ports {scan_out[7]}]
}
