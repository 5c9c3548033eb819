# Top floorplan: 2x2 cluster serpentine, west column, north strip
source flow/common.tcl

read_verilog $build/synth.v
link_design read_until_filter
read_sdc constraints/read_until_filter.sdc

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
proc find_instance {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { return $inst }
    }
    error "no instance $pattern"
}

# Outline
set die_width 3000.0
set die_height 1890.0
set south_margin 40.0
set channel 40.0
set east_margin 60.0
set halo 20.0
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 5.06 5.44 [expr {$die_width - 5.06}] [expr {$die_height - 5.44}]] -site unithd
source $platform/make_tracks.tcl

# Cluster array
# The upper row is R0 with u_cluster0 west, the lower row R180 with
# u_cluster2 east, so the chain runs east on top, turns in the east margin
# and runs west below, and every hop crosses one channel. The west column
# takes what the clusters leave of the die width.
lassign [size_of [find_instance u_cluster0]] cluster_width cluster_height
set west_column [expr {$die_width - $east_margin - 2 * $cluster_width - $channel}]
set west_x $west_column
set east_x [expr {$west_column + $cluster_width + $channel}]
set lower_y $south_margin
set upper_y [expr {$south_margin + $cluster_height + $channel}]
set north_strip [expr {$upper_y + $cluster_height}]
foreach {name x y orientation} [list \
        u_cluster0 $west_x $upper_y R0 \
        u_cluster1 $east_x $upper_y R0 \
        u_cluster2 $east_x $lower_y R180 \
        u_cluster3 $west_x $lower_y R180] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
puts [format "west column %.1f um, north strip %.1f um, clusters %.1f x %.1f um" \
    $west_column [expr {$die_height - $north_strip}] $cluster_width $cluster_height]

# Readout macro
# It abuts the north edge off centre toward the east, above the east cluster.
set readout [find_instance u_readout]
lassign [size_of $readout] readout_width readout_height
set readout_x [expr {$east_x + $cluster_width - $readout_width}]
set readout_y [expr {$die_height - $readout_height}]
# place_macro keeps macros inside the core, and this one reaches the die edge.
$readout setOrient R0
$readout setLocation [expr {round($readout_x * $dbu)}] [expr {round($readout_y * $dbu)}]

# SRAM orientation from its pins
# Read data of port 1 leaves after the falling edge, so each SRAM is turned
# to face those pins south, toward its capture registers. The port 0 writes
# have a whole cycle and are routed around the SRAM.
proc read_port_south {inst} {
    set master [$inst getMaster]
    set north 0
    foreach mterm [$master getMTerms] {
        if {![string match dout1* [$mterm getName]]} continue
        if {[[$mterm getBBox] yMin] > [$master getHeight] / 2} { incr north }
    }
    return [expr {$north ? "MX" : "R0"}]
}

# Event stores
# West of the readout macro in the north strip, with room for routing around.
set store_gap 120.0
set x [expr {$readout_x - $halo - $store_gap}]
foreach name {*u_event_store1.u_sram *u_event_store0.u_sram} {
    set store [find_instance $name]
    lassign [size_of $store] width height
    set x [expr {$x - $width}]
    set y [expr {$die_height - $halo - $height}]
    place_macro -macro_name [$store getName] -location [list $x $y] -orientation [read_port_south $store]
    set x [expr {$x - $store_gap}]
}

# Spill
# Upper part of the west column, centred, about 60 um from each side, so the
# tile control and spill registers can sit at the mouth of the central channel.
set spill [find_instance *u_spill.u_sram]
lassign [size_of $spill] width height
set spill_x [expr {($west_column - $width) / 2}]
set spill_y [expr {$north_strip - 60.0 - $height}]
place_macro -macro_name [$spill getName] -location [list $spill_x $spill_y] -orientation [read_port_south $spill]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Rows and taps
# The 20 um halo keeps cells off every macro, so the channels between the
# clusters stay plain routing channels.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Halo blockages
# The placer does not see the rows that the halos cut away, so each macro and
# its halo also get a placement blockage, or cells land in the channels and
# legalization throws them hundreds of microns.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# South margin under the lower cluster row
# The rows left there between the die edge and the halo hold no pin and no
# unit, but the register port's read multiplexer, free of any region, spread
# into them under u_cluster3, where 210 nets then crossed a 40 um strip
# against 216 tracks in global routing. A soft blockage keeps global
# placement out and still lets repair and legalization use the rows. The
# mouth of the central channel stays open for the clock and reset pins.
foreach name {u_cluster3 u_cluster2} {
    set box [[$block findInst $name] getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] [expr {[$box yMin] - round($halo * $dbu)}]]
    $blockage setSoft
}

# Pins
proc place_row {edge names first pitch layer} {
    set position $first
    foreach name $names {
        foreach port [lsort -dictionary [lmap port [get_ports $name] { get_full_name $port }]] {
            switch $edge {
                west  { set location [list 0.0 $position] }
                east  { set location [list $::die_width $position] }
                south { set location [list $position 0.0] }
                north { set location [list $position $::die_height] }
            }
            place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
            set position [expr {$position + $pitch}]
        }
    }
}

# Raw bus across the lower cluster row
set raw_first [expr {$lower_y + 200.0}]
place_row west raw_in $raw_first 3.4 met3
place_row east raw_out $raw_first 3.4 met3

# South edge: result and register port under the west column, clocks and test
place_row south {result_valid result_ready result_data} 20.0 3.68 met2
place_row south {cfg_req cfg_write cfg_ack cfg_addr cfg_wdata cfg_rdata} 230.0 3.68 met2
place_row south {cfg_clk cfg_rst_n} 550.0 10.12 met2
place_row south {scan_in scan_out} 580.0 3.68 met2
place_row south {rst_n test_mode scan_en} [expr {$west_x + $cluster_width + 5.0}] 10.12 met2
place_pin -pin_name clk -layer met2 -location [list [expr {$west_x + $cluster_width + $channel / 2}] 0.0] -force_to_die_boundary

# Analog pins beside the macro's own
# Each port sits 1.25 um east of the macro's pin, inside the gap that the
# macro's met4 obstruction leaves around it. A port drawn on the pin itself
# gets no wire, and extraction then takes the net for unrouted.
foreach name {analog_vref analog_ibias analog_monitor} {
    set box [[$readout findITerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 1.25}]
    place_pin -pin_name $name -layer met4 -location [list $x $die_height] -force_to_die_boundary
}

save_stage floorplan
