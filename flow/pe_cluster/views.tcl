# PE cluster views for the top: abstract, and the timing model of one corner
source flow/common.tcl

# The view is written without the ports' driving cell, which would otherwise
# count into every arc of the model.
set ::timing_model_build 1
load_stage place_detail
estimate_parasitics -placement

if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $build/pe_cluster.lef
}
write_timing_model -library_name pe_cluster_$corner $build/pe_cluster_$corner.lib
