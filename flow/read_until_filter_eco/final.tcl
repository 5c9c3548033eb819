# Metal-only ECO, step 3: final database, its views and its extracted timing
# Fill and decap stay as in the release, since no cell moved.
source flow/common.tcl
set ::clock_tree_built 1
load_stage route
set_level_layers
global_connect
check_placement -verbose

# Final views
save_stage final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} $build/final_pg.v

# Extracted timing
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
extract_corners $rules $build/final
report_timing_summary $build/final
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $build/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals $build/final.clock.rpt

# The flop that joined the tree, against the other sinks of its leaf net
foreach name [split [string trim [exec cat $build/spares.cells]] "\n"] {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] isSequential]} { set flop $inst }
}
set leaf [[$flop findITerm CLK] getNet]
set report [open $build/final.leaf.rpt w]
puts $report "leaf net [$leaf getName], [llength [$leaf getITerms]] pins, clock arrival (late at ss, early at ff)"
foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    puts $report [format "%-48s %.3f %.3f ns" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $report
puts [exec cat $build/final.leaf.rpt]
