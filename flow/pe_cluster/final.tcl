# PE cluster fill, final database and its extracted timing
source flow/common.tcl
set ::clock_tree_built 1
load_stage eco
set_level_layers

# Filler cells
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Final views
# The DEF is written ahead of extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} $build/final_pg.v

# Extracted timing
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
extract_corners $rules $build/final
report_timing_summary $build/final
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $build/final.hold.rpt
report_clock_latency
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
