# Top clock trees and timing repair at the slow and fast corners
source flow/common.tcl
load_stage place_detail
set_level_layers

# Padding
# conb_1 and and2_0 beside some cells break npc.2 (and2_0 next to buf_1 and
# o21ai_0 in the cluster), so both keep a site free on either side.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# Port buffers
# Every port that switches meets a buffer first. Inputs that reached gates
# straight (cfg_addr[15:11] and two more) get one beside their pin, and so
# do outputs driven by other cells. Analog ports stay as they are, and so do
# the clock ports. A buffer on clk split its tree in two, a tree on the port
# net whose sinks were the buffer's clones and a second one below each of
# them, which put the clusters' clock pins 5.0 ns in at ss.
proc is_buffer {inst} {
    regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[$bterm getName] in {clk cfg_clk}} continue
    set needed 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getSigType] eq "ANALOG"} { set needed 0; break }
        if {![is_buffer $inst]} { set needed 1 }
    }
    if {!$needed || [llength [$net getITerms]] == 0} continue
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] -location $location \
        -buffer_name port_buffer -net_name port_net
    incr port_buffers
}
puts "port buffers: $port_buffers"

# Raw bus drivers
# Each stage A wire crosses 2.3 mm of the lower cluster row on met5, where no
# repeater can stand. Driven from the flop at the west edge, it reached
# 0.95 ns of slew at stage B behind a buf_12. The flop is made the strongest
# scan flop, and a clkbuf_16 at the cluster row's west end, in the band's
# rows, drives the crossing, which stays kept from buffering.
set block [ord::get_db_block]
set crossing_x [expr {double([[[$block findInst u_cluster3] getBBox] xMin]) / $dbu - 30.0}]
set strong_flop [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_4]
set drivers 0
foreach inst [$block getInsts] {
    if {![string match u_raw_stage_a.* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    set net [[$inst findITerm Q] getNet]
    $net setDoNotTouch 0
    $inst swapMaster $strong_flop
    lassign [$inst getLocation] - y
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$net getName]] \
        -location [list $crossing_x [expr {double($y) / $dbu}]] -buffer_name raw_driver -net_name raw_flop]
    if {[catch {sta::sta_to_db_inst $buffer} buffer_inst]} { set buffer_inst $buffer }
    set crossing [[$buffer_inst findITerm X] getNet]
    set flop_side [[$buffer_inst findITerm A] getNet]
    # The next scan flop stays on the flop's side, beside it at the west edge
    foreach iterm [$crossing getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            $iterm disconnect
            $iterm connect $flop_side
        }
    }
    $crossing setDoNotTouch 1
    incr drivers
}
puts "raw bus drivers: $drivers"
detailed_placement

# Clock trees
# Each cluster's timing model gives its own insertion delay at its clk pin,
# and the tree reaches that pin earlier by as much, so the cluster's registers
# are clocked with the top's. The readout macro's model already counts its
# internal insertion into its pin timing, so its clk pin is a plain sink,
# balanced with the top's registers, and so are the SRAMs' clock pins.
# Unlike the cluster's, the top's tree keeps clkbuf_4 among its cells. With
# the larger two alone it came out two to five stages deeper on the same
# placement (the registers' mean arrival at ss 7.8 ns against 5.3 ns).
bounded_clock_tree 0.2 0.5 -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
detailed_placement

# Constraints again, with the trees built
set ::clock_tree_built 1
read_sdc constraints/read_until_filter.sdc
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_arrivals $build/cts_before_repair.clock.rpt

# Scan enable tree
# Case analysis holds scan_en and test_mode in both modes, so repair sees no
# slew on their trees, while sign-off still checks it (SCE pins at 0.85 ns).
# Their slew is repaired once with the case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc constraints/read_until_filter.sdc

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
report_clock_arrivals $build/cts.clock.rpt

save_stage cts
