# Top global placement with unit regions, scan stitching by place
source flow/common.tcl
source flow/scan.tcl
load_stage scan_swap
set_level_layers

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set halo 20.0
proc edges {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }] \
    core_x0 core_y0 core_x1 core_y1

# Placement regions
# Each unit's registers are kept inside its region (cells of other units may
# share it), and a register joins the first region that names it.
# Combinational cells carry no module name after synthesis, so they follow
# their registers by connection.
proc region {name box patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts [format "region %-16s %7.1f %7.1f %7.1f %7.1f  %d cells" $name {*}$box $members]
}

lassign [edges u_cluster3] column_edge lower_y0 - lower_y1
lassign [edges u_cluster0] - upper_y0 - upper_y1
lassign [edges u_cluster2] - - east_edge -
lassign [edges u_readout] readout_x0 readout_y0 - -
foreach inst [$block getInsts] {
    if {[string match *u_spill.u_sram [$inst getName]]} { set spill [$inst getName] }
}
lassign [edges $spill] - spill_y0 - -
set column_edge [expr {$column_edge - $halo}]
set channel_middle [expr {($lower_y1 + $upper_y0) / 2}]

# Raw stages beside their pins
set raw_ys {}
foreach bterm [$block getBTerms] {
    if {[string match raw_in* [$bterm getName]]} { lappend raw_ys [expr {double([[$bterm getBBox] yMin]) / $dbu}] }
}
set raw_y0 [expr {[tcl::mathfunc::min {*}$raw_ys] - 30.0}]
set raw_y1 [expr {[tcl::mathfunc::max {*}$raw_ys] + 30.0}]
region raw_stage_a [list $core_x0 $raw_y0 [expr {$core_x0 + 60.0}] $raw_y1] {u_raw_stage_a.*}
region raw_stage_b [list [expr {$east_edge + $halo}] $raw_y0 $core_x1 $raw_y1] {u_raw_stage_b.*}

# SRAM read capture registers
# Read data leaves port 1 after the falling edge, leaving about half a period,
# so each wrapper's capture registers sit in the rows just south of the SRAM's
# read data pins, which the floorplan turned south.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *.u_sram [$inst getName]]} continue
    set pin_xs {}
    foreach iterm [$inst getITerms] {
        if {[string match dout1* [[$iterm getMTerm] getName]]} { lappend pin_xs [expr {double([[$iterm getBBox] xMin]) / $dbu}] }
    }
    set wrapper [string range [$inst getName] 0 end-7]
    set sram_y0 [lindex [edges [$inst getName]] 1]
    region [lindex [split $wrapper .] end]_read [list [expr {[tcl::mathfunc::min {*}$pin_xs] - 20.0}] [expr {$sram_y0 - $halo - 40.0}] \
        [expr {[tcl::mathfunc::max {*}$pin_xs] + 20.0}] [expr {$sram_y0 - $halo}]] [list $wrapper.port1_read_data*]
}

# Eject registers at the readout macro's pins
# The macro's inputs need 4.8 ns of setup, so the registers that drive them
# sit in the strip between its halo and u_cluster1's, under its digital pins.
set pin_xs {}
set readout [$block findInst u_readout]
foreach iterm [$readout getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
    lappend pin_xs [expr {double([[$iterm getBBox] xMin]) / $dbu}]
}
region readout_pins [list [expr {[tcl::mathfunc::min {*}$pin_xs] - 80.0}] [expr {$upper_y1 + $halo}] \
    [expr {[tcl::mathfunc::max {*}$pin_xs] + 80.0}] [expr {$readout_y0 - $halo}]] \
    {u_decision.eject_*}

# Tile control and spill registers at the mouth of the central channel,
# between u_cluster3's chain outputs and u_cluster0's chain inputs. The core
# reset synchronizer joins them, since the clusters' reset pins face that
# channel.
set tile_y0 [expr {$channel_middle - 260.0}]
set tile_y1 [expr {$spill_y0 - $halo}]
region tile_control [list [expr {$column_edge - 300.0}] $tile_y0 $column_edge $tile_y1] {u_tile_control.* u_core_reset_sync.*}

# Decision, result queue, control and register port over the south pins
region decision [list [expr {$core_x0 + 80.0}] $core_y0 $column_edge [expr {$tile_y0 - 10.0}]] \
    {u_decision.* u_result_queue.* u_control.* u_config_port.* u_config_reset_sync.*}

# Capture side in the north strip west of the readout macro, around the
# event stores, and the normalizer in the block of rows west of them. The
# capture side also takes that block and the rows above the spill: held to
# the thin rows under and between the event stores, its logic overflowed the
# global routes above the spill, by 986 nets against 862 tracks.
foreach inst [$block getInsts] {
    if {[string match *u_event_store0.u_sram [$inst getName]]} { lassign [edges [$inst getName]] store_x0 - - - }
}
lassign [edges $spill] - - - spill_y1
set north_y0 [expr {$upper_y1 + $halo}]
region normalizer [list $core_x0 $north_y0 [expr {$store_x0 - $halo}] $core_y1] {u_capture.u_normalizer.*}
region capture [list $core_x0 [expr {$spill_y1 + $halo}] [expr {$readout_x0 - $halo}] $core_y1] {u_capture.*}

# Capture logic with its registers
# Combinational cells carry no module name, and the capture side's logic,
# left free, spread south of its registers along the spill, where 1,410 nets
# then crossed the edge of the north strip against 868 tracks. Every cell in
# the input cone of a capture register or event store joins its region.
proc add_input_cones {group_name} {
    set group [[ord::get_db_block] findGroup $group_name]
    set pending {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match u_capture.* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE CLK RESET_B SET_B clk0 clk1}} {
                lappend pending $iterm
            }
        }
    }
    set added 0
    while {[llength $pending]} {
        set iterm [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL" || [$inst findITerm CLK] ne "NULL"} continue
            $group addInst $inst
            incr added
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend pending $input }
            }
        }
    }
    puts "region $group_name: $added cells of its input cones"
}
add_input_cones capture

# Reset bypass muxes
# The test-mode bypass behind each reset synchronizer loses its module name
# in synthesis. Left free, the core one went 1,000 um south to the rst_n pin,
# and the clusters' reset then ran along the south margin and up the east
# margin to u_cluster2 (5.1 ns from the synchronizer at ss_n40C_1v60). Every
# cell that a synchronizer's second stage drives joins its region.
foreach {pattern group_name} {u_core_reset_sync.second_stage* tile_control u_config_reset_sync.second_stage* decision} {
    set group [$block findGroup $group_name]
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        foreach sink [[[$inst findITerm Q] getNet] getITerms] {
            set sink_inst [$sink getInst]
            if {![$sink isInputSignal] || [$sink_inst findITerm CLK] ne "NULL" || [$sink_inst getGroup] ne "NULL"} continue
            $group addInst $sink_inst
            puts "region $group_name: [$sink_inst getName] ([[$sink_inst getMaster] getName]) behind [$inst getName]"
        }
    }
}

# Raw bus between the stages
# The 72 nets from stage A to stage B cross the lower cluster row, where no
# cell can stand, and the router takes them over it on met5 without repeaters.
# They are kept from buffering, which would only drop repeaters onto the
# clusters for legalization to throw far away.
proc hold_raw_bus {flag} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match u_raw_stage_a.* [$inst getName]]} continue
        set net [[$inst findITerm Q] getNet]
        if {$net ne "NULL"} { $net setDoNotTouch $flag }
    }
}
hold_raw_bus 1

# First placement
global_placement -timing_driven -density 0.60

# Scan chains
# Chains 0 to 3 enter through the four clusters in chain order, leave
# u_cluster3 at the mouth of the central channel and pick up the core
# registers of the lower west column on their way to the south pins, one
# vertical band each. Chains 4 to 6 share the other core registers in bands
# from south to north, and chain 7 takes the cfg_clk registers, so no chain
# mixes clocks and none needs a lockup latch.
set core_flops {}
set config_flops {}
foreach flop [scan_flops_by_place] {
    switch [clock_port_of [lindex $flop 2]] {
        clk { lappend core_flops $flop }
        cfg_clk { lappend config_flops $flop }
        default { error "scan flop [[lindex $flop 2] getName] on no known clock" }
    }
}
set column_flops {}
set other_flops {}
set east_flops {}
set stage_a_flops {}
foreach flop $core_flops {
    lassign $flop x y
    if {[string match u_raw_stage_a.* [[lindex $flop 2] getName]]} {
        lappend stage_a_flops $flop
    } elseif {$x < $column_edge * $dbu && $y < $channel_middle * $dbu} {
        lappend column_flops $flop
    } elseif {$x > $east_edge * $dbu} {
        lappend east_flops $flop
    } else {
        lappend other_flops $flop
    }
}

proc split_by {flops index count} {
    set flops [lsort -integer -index $index $flops]
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    set parts {}
    for {set part 0} {$part < $count} {incr part} {
        lappend parts [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    }
    return $parts
}

set chains {}
foreach band [lreverse [split_by $column_flops 0 4]] {
    lappend chains [lreverse [serpentine $band 12]]
}
foreach band [split_by $other_flops 1 3] {
    lappend chains [serpentine $band 8]
}
# Stage A opens chain 3 and stage B closes chain 6, each in one pass along
# its edge. The stage A outputs are the unbuffered raw bus, so no chain may end
# on one of them.
lset chains 3 [concat [lsort -integer -index 1 $stage_a_flops] [lindex $chains 3]]
lset chains 6 [concat [lindex $chains 6] [lsort -integer -index 1 $east_flops]]
lappend chains [serpentine $config_flops 4]
set chains [pair_synchronizers $chains]

# Stitching, with the raw bus let go while its flops take their scan loads
hold_raw_bus 0
for {set chain 0} {$chain < 8} {incr chain} {
    if {$chain < 4} {
        set input [[[$block findInst u_cluster3] findITerm "scan_out\[$chain\]"] getNet]
    } else {
        set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    }
    stitch_chain $input "scan_out\[$chain\]" [lindex $chains $chain]
    puts "chain $chain: [llength [lindex $chains $chain]] top flops"
}
hold_raw_bus 1

# Stage checks, once every scan input is driven
check_stage_inputs {u_readout}

# Placement with the chains
# It runs on to 5% overflow in place of the default 10%, because logic that
# it left over the spill at 10% was thrown 150 um by legalization.
global_placement -timing_driven -density 0.60 -overflow 0.05 -incremental

save_stage place_global
