# Top ECO on the routed database
source flow/common.tcl
source flow/read_until_filter/raw_crossings.tcl
set ::clock_tree_built 1
load_stage route_detail
set_level_layers
hold_raw_crossings 1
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

# Limits with the test controls free
# With the case analysis on, repair sees no slew on the scan enable and test
# mode trees, and with it off the timing repair takes back its own rounds
# (the shift paths then read 7 ns short at the functional period). A net of
# that tree still crossed 1.7 mm from the south pins to the east margin on a
# buf_4 (1.31 ns of slew at ss), so repair_design, which weighs limits alone,
# runs here with the test controls free, and the new cells' nets are routed
# again. Its repeaters are placed on global routes, and one of them, routed,
# drove 0.42 pF to the north strip and both mouths of the row channel (0.99
# ns at ss_n40C_1v60), so each round starts from the extracted routes and
# the rounds go on while any pin is over a limit.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
for {set round 1} {$round <= 3} {incr round} {
    eco_extract $rules
    unset_case_analysis [get_ports {scan_en test_mode}]
    set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "limits round $round: $over pin(s) over"
    if {$over == 0} break
    set masters_before_limits [eco_masters]
    global_route -start_incremental
    eco_lock_placement

    # Far loads behind their own buffers
    # The channels between the clusters have no rows, so repair can put a
    # repeater only at either end of a wire through them. A load over a
    # limit that lies more than 400 um from its driver therefore gets a
    # clkbuf_16 of its own beside the driver.
    report_check_types -max_slew -max_capacitance -violators > $build/eco.limits_$round.rpt
    set nets {}
    foreach line [split [exec cat $build/eco.limits_$round.rpt] "\n"] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend nets [get_full_name [get_nets -of_objects [get_pins $name]]]
        }
    }
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] - driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [$iterm getAvgXY] - x y
            if {abs($x - $driver_x) + abs($y - $driver_y) < 400 * $dbu} continue
            set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [sta::find_pin $load] \
                -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
                -buffer_name branch_driver -net_name branch
            puts "branch driver for $load on $name"
        }
    }
    repair_design -slew_margin 20 -cap_margin 10
    detailed_placement
    eco_unlock_placement
    foreach inst [$block getInsts] {
        if {[dict exists $masters_before_limits [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1
    read_sdc constraints/$level.sdc
}

# Antennas on the rerouted nets
# As at detailed routing: diodes for a few rounds, then a buffer beside any
# SRAM input that still breaks a rule.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "antenna round $round: $violations net(s)"
    if {$violations == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_placement
    detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1
}

# SRAM inputs
# An SRAM input counts only the gate area of its run-time LEF (0.06 um2), so
# a short met3 piece at its pin breaks the side-area rule. The router's check
# takes a diode anywhere on the net for protection and misses these, so the
# layout is checked in OpenROAD, and each SRAM input that breaks a rule gets
# a buffer beside it, which leaves only a short wire on the SRAM's side.
proc sram_antenna_pins {round} {
    global build
    write_def $build/eco_antenna_$round.def
    set lefs [list $::platform/lef/sky130_fd_sc_hd.tlef $::platform/lef/sky130_fd_sc_hd_merged.lef \
        $::kit_copies/sky130_sram_2kbyte_1rw1r_32x512_8.lef $::kit_copies/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
        $::env(MACRO_LEF) $::env(CLUSTER_LEF)]
    set report $build/eco_antenna_$round.rpt
    exec env LEFS=$lefs DEF=$build/eco_antenna_$round.def REPORT=$report \
        openroad -no_splash -no_init -threads 1 -exit flow/antenna_pins.tcl > $build/eco_antenna_$round.log 2>@1
    if {![regexp -line {^antenna violations: (\d+)$} [exec cat $build/eco_antenna_$round.log] -> count]} {
        error "antenna check of round $round not understood ($build/eco_antenna_$round.log)"
    }
    set pins {}
    set others {}
    set pin ""
    foreach line [split [exec cat $report] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} continue
        if {[string match *VIOLATED* $line] && $pin ne ""} {
            if {[string match sky130_sram_* $master]} { lappend pins $pin } else { lappend others $pin }
        }
    }
    puts "antenna check $round: $count net(s), SRAM inputs: [lsort -unique $pins], others: [lsort -unique $others]"
    return [lsort -unique $pins]
}

for {set round 1} {$round <= 2} {incr round} {
    set sram_pins [sram_antenna_pins $round]
    if {![llength $sram_pins]} break
    global_route -start_incremental
    foreach pin $sram_pins {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
        odb::dbWire_destroy [[$iterm getNet] getWire]
        set box [$iterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins [string map {\\ {}} $pin]] \
            -location $location -buffer_name antenna_repeater -net_name antenna_net
        puts "repeater at $pin"
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1
}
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
