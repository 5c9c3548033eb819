# Top global route, repair on routed estimates, antennas
source flow/common.tcl
source flow/read_until_filter/raw_crossings.tcl
set ::clock_tree_built 1
load_stage cts
set_level_layers
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# Global route
# met5 keeps its whole capacity, because the 72 raw bus wires take nearly
# every met5 track of the band over the lower cluster row that the grid
# leaves free for them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.2
set_global_routing_layer_adjustment met5 0.0
hold_raw_crossings 1
global_route -congestion_iterations 100 -congestion_report_file $build/route_global.congestion.rpt -verbose

# Repair on the routed estimates
estimate_parasitics -global_routing
global_route -start_incremental

# Test mode and scan enable trees
# Case analysis hides their slew from repair, as at the clock tree stage.
# On the routed wires the test_mode branch to the raw stages at both ends of
# the die came out at 0.84 ns against 0.75 at sign-off, so they are repaired
# again here with room to spare.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 25
read_sdc constraints/read_until_filter.sdc
repair_design
repair_timing -setup_margin 0.05 -hold_margin 0.05
detailed_placement
global_route -end_incremental

# Antennas
# The raw bus nets were kept from buffering until here. They are let go for
# antenna repair, since 2.3 mm of met5 breaks the side-area ratio at stage B
# by more than diodes can mend, and repair adds load gates there.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
# The SRAMs' inputs carry a gate area in the run-time LEF copies, and the
# cluster abstract carries its own antenna data, so nets into both count.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary $build/route_global
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $build/route_global.hold.rpt
report_clock_arrivals $build/route_global.clock.rpt

save_stage route_global
