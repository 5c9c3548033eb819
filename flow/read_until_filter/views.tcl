# Top views for chip integration: abstract, and the timing model of one corner
source flow/common.tcl
set ::clock_tree_built 1
load_stage final

# The model is written without the ports' driving cell, which would otherwise
# count into every arc; an ideal input transition replaces it.
set_input_transition 0.0 [all_inputs]

# Extracted parasitics of this corner
set extremity [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extremity.calibre
write_spef $build/views_$corner.spef
read_spef $build/views_$corner.spef

if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $build/read_until_filter.lef
}
write_timing_model -library_name read_until_filter_$corner $build/read_until_filter_$corner.lib
