# PE cluster global route, repair on routed estimates, antennas
source flow/common.tcl
set ::clock_tree_built 1
load_stage cts
set_level_layers
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# Global route
# met1 and met2 lose more capacity than the upper layers, since the cells'
# pins and the met1 rails take much of them, and detailed routing then
# closes faster.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.2
global_route -congestion_iterations 100 -congestion_report_file $build/route_global.congestion.rpt -verbose

# Repair on the routed estimates
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup_margin 0.05 -hold_margin 0.05
detailed_placement
global_route -end_incremental

# Antennas
# The reference bank's inputs carry a gate area in the run-time LEF copy, so
# nets into them are counted too.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary $build/route_global
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $build/route_global.hold.rpt

save_stage route_global
