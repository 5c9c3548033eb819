# Functional ECO, step 4: fill, final database and its extracted timing
source flow/common.tcl
set ::clock_tree_built 1
load_stage reroute
set_level_layers

# Fill, named by row and site, so the gaps that no new cell took come back
# exactly as in the release
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Final views
save_stage final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} $build/final_pg.v

# Extracted timing
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner_name extremity} {ss_100C_1v60 max ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules.$extremity.calibre
    write_spef $build/final_$corner_name.spef
}
foreach corner_name {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner_name $build/final_$corner_name.spef
}
report_timing_summary $build/final
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $build/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals $build/final.clock.rpt
