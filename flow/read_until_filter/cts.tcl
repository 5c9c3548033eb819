# Top clock trees and timing repair at the slow and fast corners
source flow/common.tcl
source flow/read_until_filter/raw_crossings.tcl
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

# Timing repair took the buffer off result_ready in one run, so every buffer
# on a port's net is kept from repair.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk cfg_clk}} continue
    foreach iterm [$net getITerms] {
        if {[is_buffer [$iterm getInst]]} { [$iterm getInst] setDoNotTouch 1 }
    }
}

# Raw bus drivers
# Each stage A wire crosses 2.3 mm of the lower cluster row on met5, where no
# repeater can stand, and comes to 0.26 to 0.45 pF. A clkbuf_16 rises about
# 1.95 ns a picofarad at ss_n40C_1v60, which put stage B at up to 0.97 ns of
# slew. A clkinv_16 rises 1.27 ns a picofarad, so the crossing is driven by
# a clkinv_4 and a clkinv_16 in series, at the cluster row's west end in the
# band's rows, and the pair keeps the data's sense. The flop is made the
# strongest scan flop for the wire across the west column, and the crossing
# stays kept from buffering.
set block [ord::get_db_block]
set crossing_x [expr {[[[$block findInst u_cluster3] getBBox] xMin] - 30 * $dbu}]
set strong_flop [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_4]
set first_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_4]
set last_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set drivers 0
foreach inst [$block getInsts] {
    if {![string match u_raw_stage_a.* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    $inst swapMaster $strong_flop
    set crossing [[$inst findITerm Q] getNet]
    $crossing setDoNotTouch 0
    incr drivers
    set flop_side [odb::dbNet_create $block raw_flop_$drivers]
    set between [odb::dbNet_create $block raw_between_$drivers]
    set first [odb::dbInst_create $block $first_inverter raw_predriver_$drivers]
    set last [odb::dbInst_create $block $last_inverter raw_driver_$drivers]
    [$inst findITerm Q] disconnect
    [$inst findITerm Q] connect $flop_side
    [$first findITerm A] connect $flop_side
    [$first findITerm Y] connect $between
    [$last findITerm A] connect $between
    [$last findITerm Y] connect $crossing
    lassign [$inst getLocation] - y
    $first setLocation [expr {$crossing_x - 20 * $dbu}] $y
    $last setLocation $crossing_x $y
    $first setPlacementStatus PLACED
    $last setPlacementStatus PLACED
    # The next scan flop stays on the flop's side, beside it at the west edge
    foreach iterm [$crossing getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            $iterm disconnect
            $iterm connect $flop_side
        }
    }
    $crossing setDoNotTouch 1
}
global_connect
puts "raw bus drivers: $drivers"
detailed_placement

# Raw bus crossing on met5
# Left to itself the router took about half of the crossings partly on met4
# and met3 through the channels, or round the met5 straps, and those came to
# 0.31 to 0.41 pF against 0.25 pF for a straight wire, which put stage B at
# up to 0.89 ns of slew at ss_n40C_1v60. Every stage that routes or repairs
# holds them to met5 and near their straight length.
hold_raw_crossings 1

# Clock trunk
# The column and row channels between the clusters have no rows, so the tree
# builder reaches the clusters' clock pins and the north strip only round the
# cluster array. Left to itself it took the whole tree up the west column to
# a branch point in the north strip and back, which put the clusters' pins
# 4.9 ns in at ss and the registers 7.2 ns. The trunk is therefore placed
# here. Two feeds beside the clk pin drive the clusters' pins up the column
# channel and along the row channel, and a third drives a haul up the column
# channel to a tap at the foot of the north strip. The west column and the
# east margin each get a feed and a tap at the row channel's mouth. Feeds and
# taps stay where they are placed and the nets from the feeds get no tree, so
# the builder builds below the taps and balances everything against the feeds.
set clock_port [[$block findBTerm clk] getBBox]
set port_x [expr {([$clock_port xMin] + [$clock_port xMax]) / 2.0 / $dbu}]
set south_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set upper_west [[$block findInst u_cluster0] getBBox]
set upper_east [[$block findInst u_cluster1] getBBox]
set lower_west [[$block findInst u_cluster3] getBBox]
set column_x [expr {([$lower_west xMax] + [[[$block findInst u_cluster2] getBBox] xMin]) / 2.0 / $dbu}]
set row_y [expr {([$lower_west yMax] + [$upper_west yMin]) / 2.0 / $dbu}]
set north_y [expr {double([$upper_west yMax]) / $dbu}]
set west_x [expr {double([$upper_west xMin]) / $dbu}]
set east_x [expr {double([$upper_east xMax]) / $dbu}]

# Sinks by branch
set branches [dict create clusters_west {} clusters_east {} north {} west {} east {}]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[[$inst getMaster] getName] eq "pe_cluster"} {
        set branch [expr {$x < $column_x ? "clusters_west" : "clusters_east"}]
    } elseif {$x > $east_x} {
        set branch east
    } elseif {$x > $west_x && $y > $north_y} {
        set branch north
    } else {
        set branch west
    }
    dict lappend branches $branch [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
}
dict for {branch pins} $branches {
    puts "clock trunk $branch: [llength $pins] sinks"
}

# Feeds and taps
proc trunk_buffer {pins location name} {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pins -location $location \
        -buffer_name clock_$name -net_name clock_$name]
    if {[catch {sta::sta_to_db_inst $buffer} buffer_inst]} { set buffer_inst $buffer }
    return $buffer_inst
}
set trunk {}
set feed_nets {}
foreach {branch feed_x tap_location} [list \
        clusters_west [expr {$port_x - 25.0}] {} \
        clusters_east [expr {$port_x + 25.0}] {} \
        north $port_x [list $column_x $north_y] \
        west [expr {$port_x - 50.0}] [list $west_x $row_y] \
        east [expr {$port_x + 50.0}] [list $east_x $row_y]] {
    set pins [dict get $branches $branch]
    if {[llength $tap_location]} {
        set tap [trunk_buffer $pins $tap_location ${branch}_tap]
        lappend trunk $tap
        set pins [get_pins [$tap getName]/A]
    }
    set feed [trunk_buffer $pins [list $feed_x $south_y] ${branch}_feed]
    lappend trunk $feed
    lappend feed_nets [[[$feed findITerm X] getNet] getName]
}
detailed_placement
foreach inst $trunk {
    $inst setPlacementStatus LOCKED
}
set_cts_config -skip_nets $feed_nets

# Cluster reset and test pins
# rst_n, test_mode and scan_en reach each cluster on its pin in the row
# channel, which has no rows. Repair buffered the test_mode branch to
# u_cluster1 and u_cluster2 through the west column and then 2.3 mm along the
# channel to the east margin and back (1.38 ns of slew at ss_n40C_1v60), and
# their reset round the south and east margins (5.1 ns from the
# synchronizer). Each test pin is therefore fed from a buffer at its own
# mouth of the row channel, about 580 um away. The reset comes from the
# synchronizer at the west mouth, so every cluster's rst_n is fed from there,
# a clkbuf_16 for the 1,750 um to the east pair. Repair leaves these nets
# alone.
set west_mouth [list [expr {$west_x - 20.0}] $row_y]
set east_mouth [list [expr {$east_x + 20.0}] $row_y]
set control_feeds {}
foreach {pin cluster location cell} [list \
        rst_n u_cluster0 $west_mouth clkbuf_8 rst_n u_cluster3 $west_mouth clkbuf_8 \
        rst_n u_cluster1 $west_mouth clkbuf_16 rst_n u_cluster2 $west_mouth clkbuf_16 \
        test_mode u_cluster0 $west_mouth clkbuf_8 test_mode u_cluster3 $west_mouth clkbuf_8 \
        test_mode u_cluster1 $east_mouth clkbuf_8 test_mode u_cluster2 $east_mouth clkbuf_8 \
        scan_en u_cluster0 $west_mouth clkbuf_8 scan_en u_cluster3 $west_mouth clkbuf_8 \
        scan_en u_cluster1 $east_mouth clkbuf_8 scan_en u_cluster2 $east_mouth clkbuf_8] {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -load_pins [get_pins $cluster/$pin] \
        -location $location -buffer_name ${pin}_feed -net_name ${pin}_feed]
    if {[catch {sta::sta_to_db_inst $buffer} buffer_inst]} { set buffer_inst $buffer }
    [[$buffer_inst findITerm X] getNet] setDoNotTouch 1
    lappend control_feeds $buffer_inst
}
detailed_placement
foreach inst $control_feeds {
    $inst setPlacementStatus LOCKED
}

# Clock trees
# Each cluster's timing model gives its own insertion delay at its clk pin,
# and the tree reaches that pin earlier by as much, so the cluster's registers
# are clocked with the top's. The readout macro's model already counts its
# internal insertion into its pin timing, so its clk pin is a plain sink,
# balanced with the top's registers, and so are the SRAMs' clock pins.
# The top's tree keeps clkbuf_4 among its cells. Without the trunk, the
# larger two alone made it two to five stages deeper. With the trunk, the
# lists came within 0.15 ns of each other.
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
