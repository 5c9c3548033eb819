# PE cluster clock tree and timing repair at the slow and fast corners
source flow/common.tcl
load_stage place_detail
set_level_layers

# Padding
# conb_1 and and2_0 beside some cells break npc.2 (and2_0 next to buf_1 and
# o21ai_0 in the cluster), so both keep a site free on either side.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# Port buffers
# Each input and output gets a buffer beside its pin. Without it, a pin's net
# runs on met3 far into the cluster, and that hidden metal, which the
# abstract reports, breaks the antenna ratio of the top's net into the pin
# (ref_in_address[0] of u_cluster0 read 630 against 400).
# Repair is kept from taking them out again, which it did to about a third.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match {sky130_fd_sc_hd__buf_*} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
}

# Buffers that placement's repair put far from their pin
# buffer_ports leaves a port whose net already ends on one buffer, and
# placement's repair had rebuffered ref_in_data[12] 268 um into the cluster,
# which gave the pin 0.067 pF and the neighbour's output 0.735 ns of slew at
# the top against 0.729 ns. Such a port gets its own buffer beside the pin.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set box [$bterm getBBox]
    set far 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > 30 * $dbu} { set far 1 }
    }
    if {!$far} continue
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] -location $location \
        -buffer_name port_buffer -net_name port_net]
    if {[catch {sta::sta_to_db_inst $buffer} buffer_inst]} { set buffer_inst $buffer }
    $buffer_inst setDoNotTouch 1
    puts "port buffer beside [$bterm getName]"
}

# Port diodes
# Some inputs keep a long net all the same (ref_in_select[3], which only
# passes to a register of ref_out_select, read 807 against 400 at the top,
# and clk, which runs to the tree's root), so every input also gets a diode
# beside its pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set diode [odb::dbInst_create $block $diode_master "port_diode_[incr diodes]"]
    [$diode findITerm DIODE] connect $net
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    $diode setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}] \
        [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 3000)}]
    $diode setPlacementStatus PLACED
}
puts "port diodes: $diodes"
global_connect
detailed_placement

# Clock tree
# The cluster has its own tree from its clk pin, the shadow chain's clock
# gate included. Skew is bounded, because every chain port ends on a
# register and the top balances against one insertion delay per cluster.
# Each stage costs 0.26 to 0.44 ns at ss and its wire almost nothing, so the
# tree is built of the larger buffers alone: with clkbuf_4 and clkbuf_8 it
# took nine stages and 3.2 ns.
bounded_clock_tree 0.15 0.5 -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
detailed_placement

# Constraints again, with the tree built
# The port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/pe_cluster.sdc
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Scan enable tree
# Case analysis holds scan_en and test_mode in both modes, so repair sees no
# slew on their trees, while sign-off still checks it (SCE pins at 0.85 ns).
# Their slew is repaired once with the case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc constraints/pe_cluster.sdc

# Timing repair
repair_design
# Setup and hold in one call, since the hold cells that the reset inputs need
# for removal eat into their recovery slack.
repair_timing -setup_margin 0.1 -hold_margin 0.05
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $build/cts
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $build/cts.hold.rpt
report_clock_latency
report_clock_skew

save_stage cts
