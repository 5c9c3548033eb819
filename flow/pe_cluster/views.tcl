# PE cluster views for the top: abstract, and the timing model of one corner
source flow/common.tcl

# The view is written without the ports' driving cell, which would otherwise
# count into every arc of the model.
set ::timing_model_build 1
set ::clock_tree_built 1
load_stage final

# Extracted parasitics of this corner
set extremity [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extremity.calibre
write_spef $build/views_$corner.spef
read_spef $build/views_$corner.spef
report_clock_latency

if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $build/pe_cluster.lef
}
write_timing_model -library_name pe_cluster_$corner $build/pe_cluster_$corner.lib
