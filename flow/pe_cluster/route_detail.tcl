# PE cluster detailed route
source flow/common.tcl
set ::clock_tree_built 1
load_stage route_global
set_level_layers

detailed_route -output_drc $build/route_detail.drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
check_antennas -report_file $build/route_detail.antenna.rpt
puts "wiring faults: [wiring_faults]"

save_stage route_detail
