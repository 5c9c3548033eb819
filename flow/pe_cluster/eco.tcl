# Cluster ECO on the routed database
source flow/common.tcl
set ::clock_tree_built 1
load_stage route_detail
set_level_layers
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set masters_before [eco_masters]

# Extracted parasitics of both corners
eco_extract $rules

# Hold margin at the registers
# Flat timing sees a cluster's hold a few picoseconds worse than the cluster
# alone, so every register data input under 0.05 ns of hold at ff gets a
# delay cell beside it.
set short_pins {}
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack < 0.05} {
        lappend short_pins [list [get_full_name $pin] $slack]
    }
}
puts "register inputs under 0.05 ns of hold: [llength $short_pins]"

# Edits
eco_delay_cells $short_pins sky130_fd_sc_hd__dlygate4sd3_1 met4

# Repair on extracted wires
repair_on_extraction $rules.max.calibre met1 met4 20 10 0.05
check_antennas -report_file $build/eco.antenna.rpt
puts "wiring faults: [wiring_faults]"

# Cells added or changed
eco_report_changes $masters_before $build/eco.changes.rpt
save_stage eco

# Timing after the ECO
read_sdc constraints/$level.sdc
eco_extract $rules
report_timing_summary $build/eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
