# PE cluster views for the top: abstract, timing model and parasitics of one corner
source flow/common.tcl

# The view is written without the ports' driving cell, which would otherwise
# count into every arc of the model.
set ::timing_model_build 1
set ::clock_tree_built 1
load_stage final

set extremity [dict get {ss max tt nom ff min} [string range $corner 0 1]]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extremity.calibre

# Hand-off parasitics
# The hand-off takes the sign-off extraction (OpenRCX in OpenROAD), which
# the router's extractor does not match. OpenROAD can't read the router's
# database, so it reads the routed DEF, and it is given sky130A's nominal cut
# resistances, which the platform's LEF lacks.
file delete $build/views_$corner.spef
set ::env(EXTRACTION_LEFS) [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef \
    $kit_copies/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
set ::env(EXTRACTION_DEF) $build/final.def
set ::env(EXTRACTION_RULES) $rules
set ::env(EXTRACTION_SPEF) $build/views_$corner.spef
set session [open $build/views_${corner}_extraction.tcl w]
puts $session {
foreach lef $::env(EXTRACTION_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACTION_DEF)
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(EXTRACTION_SPEF)
}
close $session
exec openroad -no_splash -no_init -threads $::env(THREADS) -exit $build/views_${corner}_extraction.tcl \
    >& $build/views_${corner}_extraction.log

# Parasitics of the timing model
# The top was built on this model, so it keeps the router's extraction.
extract_parasitics -ext_model_file $rules
write_spef $build/views_${corner}_model.spef
read_spef $build/views_${corner}_model.spef
report_clock_latency

if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $build/pe_cluster.lef
}
write_timing_model -library_name pe_cluster_$corner $build/pe_cluster_$corner.lib
