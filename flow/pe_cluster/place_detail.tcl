# PE cluster detailed placement and placed timing
source flow/common.tcl
load_stage place_global
set_level_layers

# Electrical repair
estimate_parasitics -placement
repair_design

# Legal placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Placed timing, ideal clocks
estimate_parasitics -placement
report_timing_summary $build/place_detail
report_scan_enable $build/place_detail

save_stage place_detail
write_def $build/place_detail.def
write_verilog $build/place_detail.v
