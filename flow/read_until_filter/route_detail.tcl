# Top detailed route
source flow/common.tcl
source flow/read_until_filter/raw_crossings.tcl
set ::clock_tree_built 1
load_stage route_global
set_level_layers
hold_raw_crossings

detailed_route -output_drc $build/route_detail.drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1

# Antennas on the detailed routes
# The top's long met3 and met5 nets break the side-area ratio that the global
# routes did not foretell, so diodes are added where the wires now lie and
# the touched nets are routed again, for a few rounds at most.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "antenna round $round: $violations net(s)"
    if {$violations == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_placement
    detailed_route -output_drc $build/route_detail.drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1
}

# Repeaters at SRAM inputs
# An SRAM input counts only the gate area of its run-time LEF (0.06 um2), so
# a single via4 on its net breaks the cut ratio, whatever diodes it has. A
# net that still breaks a rule at such a pin gets a buffer beside the pin,
# which leaves only a short wire on the SRAM's side.
check_antennas -report_file $build/route_detail.antenna_rounds.rpt
set sram_pins {}
foreach line [split [exec cat $build/route_detail.antenna_rounds.rpt] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\(sky130_sram_} $line -> pin]} { lappend sram_pins $pin }
}
if {[llength $sram_pins]} {
    global_route -start_incremental
    foreach pin [lsort -unique $sram_pins] {
        set iterm [[ord::get_db_block] findITerm $pin]
        odb::dbWire_destroy [[$iterm getNet] getWire]
        set box [$iterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins $pin] -location $location \
            -buffer_name antenna_repeater -net_name antenna_net
        puts "repeater at $pin"
    }
    detailed_placement
    global_route -end_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_placement
    detailed_route -output_drc $build/route_detail.drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1
}
# Loads at raw stage B
# A crossing that still broke the met5 side-area ratio at stage B after the
# rounds above (u_raw_stage_a.data_out[0], 34,000 against 3,872) gets an
# inv_12 with an open output beside the flop, as the rounds gave the others,
# and is routed again.
check_antennas -report_file $build/route_detail.antenna_raw.rpt
set raw_nets {}
foreach line [split [exec cat $build/route_detail.antenna_raw.rpt] "\n"] {
    if {[regexp {^\s*Net:\s+(u_raw_stage_a\.data_out\S+)} $line -> name]} { lappend raw_nets $name }
}
if {[llength $raw_nets]} {
    set block [ord::get_db_block]
    set load_master [[ord::get_db] findMaster sky130_fd_sc_hd__inv_12]
    global_route -start_incremental
    set loads 0
    foreach name [lsort -unique $raw_nets] {
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        foreach iterm [$net getITerms] {
            if {![string match u_raw_stage_b.* [[$iterm getInst] getName]]} continue
            set load [odb::dbInst_create $block $load_master raw_antenna_load[incr loads]]
            [$load findITerm A] connect $net
            $load setLocation {*}[[$iterm getInst] getLocation]
            $load setPlacementStatus PLACED
            puts "antenna load at [[$iterm getInst] getName]"
        }
    }
    global_connect
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/route_detail.drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1
}

# Repair on extracted wires
# Antenna repeaters and diodes come after the last repair on estimates and
# can leave a slew over the limit, so timing and limits are repaired once
# more on the slow rules' extraction, and the touched nets routed again.
# The case analysis on scan_en and test_mode is lifted for it, since the
# antenna cells land on the scan enable tree too (SCE pins at 1.57 ns), and
# it aims 20 % under the slew limit (a clkbuf_1 it left on that tree read
# 0.88 ns at sign-off).
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
unset_case_analysis [get_ports {scan_en test_mode}]
# Free, one crossing was buffered round the south margin here.
hold_raw_crossings 1
# The cluster pins' feeds from the row channel's mouths were let go for
# antenna repair. Free here, the east pair's reset feed was buffered round
# the south and east margins (-1.42 ns at ss_n40C_1v60), since the channel
# has no rows.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(rst_n|test_mode|scan_en)_feed} [$inst getName]]} {
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
}
repair_on_extraction $rules met1 met5 20 10 0.05

check_antennas -report_file $build/route_detail.antenna.rpt
puts "wiring faults: [wiring_faults]"

save_stage route_detail
