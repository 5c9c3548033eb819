# Top detailed placement and placed timing
source flow/common.tcl
load_stage place_global
set_level_layers

# Unit regions
# They guide global placement only. The legalizer takes a region for a fence
# that keeps out every cell not named in it, and the unnamed logic around each
# unit's registers would be thrown hundreds of microns out, so they go first.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Repeaters over macros
remove_stranded_repeaters

# Legal placement, electrical repair
# Cells are made legal before the repair, so that the buffers it adds start
# from legal places, and made legal again after it.
set places [record_places]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set moves [add_moves {} $places]
estimate_parasitics -placement
repair_design
set places [record_places]
detailed_placement
write_displacement $build/place_detail.displacement.rpt [add_moves $moves $places]
improve_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Placed timing, ideal clocks, clusters by their slow timing model
estimate_parasitics -placement
report_timing_summary $build/place_detail
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $build/place_detail.hold.rpt
report_scan_enable $build/place_detail

save_stage place_detail
write_def $build/place_detail.def
write_verilog $build/place_detail.v
