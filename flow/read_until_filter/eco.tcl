# Top ECO on the routed database
source flow/common.tcl
set ::clock_tree_built 1
load_stage route_detail
set_level_layers
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set masters_before [eco_masters]

# Extracted parasitics of both corners
eco_extract $rules

# Hold at raw stage A
# The raw bus inputs count their minimum delay of 0 ns from the mean clock
# arrival. Alone, the top takes that mean over its own registers. Flat, the
# clusters' registers join it, and at ff they are clocked about 0.2 ns ahead
# of the top's, so the flat reference sits up to 0.1 ns earlier and the same
# paths lose that much hold. Every stage A input under 0.2 ns of hold at ff
# gets a delay cell beside its D pin, which leaves the port buffer and the
# bus wire as they are.
set stage_a_pins {}
foreach pin [get_pins -of_objects [get_cells u_raw_stage_a.*] -filter "direction == input"] {
    if {![string match */D [get_full_name $pin]]} continue
    set slack [get_property $pin slack_min]
    if {$slack < 0.2} {
        lappend stage_a_pins [list [get_full_name $pin] $slack]
    }
}
puts "stage A inputs under 0.2 ns of hold: [llength $stage_a_pins]"

# Edits
eco_delay_cells $stage_a_pins sky130_fd_sc_hd__dlygate4sd3_1 met5

# Repair on extracted wires
# The case analysis on the test controls stays, unlike at detailed routing,
# so that only functional paths and limits are repaired.
repair_on_extraction $rules.max.calibre met1 met5 20 10 0.05
check_antennas -report_file $build/eco.antenna.rpt
puts "wiring faults: [wiring_faults]"

# Cells added or changed
eco_report_changes $masters_before $build/eco.changes.rpt
save_stage eco

# Timing after the ECO
read_sdc constraints/$level.sdc
eco_extract $rules
report_timing_summary $build/eco
report_checks -path_delay min -from [get_ports raw_in*] -group_path_count 5 -endpoint_path_count 1 \
    -digits 3 > $build/eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
