# Functional ECO, steps 3 and 5: route again the nets whose pins changed,
# after placement and again after repair on the extracted wires
source flow/common.tcl
set ::clock_tree_built 1
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_stage $from
set block [ord::get_db_block]

# New wires are guided on met1 to met3 and routed on met1 to met4, so that
# met5 and its vias (the raw bus crossing, the straps and the long hops)
# stay as in the release. Every net with wire on met5 is held (see below),
# since with met4 as its top layer the router would route it anew.
set_routing_layers -signal met1-met3 -clock met2-met3
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.2
set_global_routing_layer_adjustment met5 0.0

# Held wiring
# The router moves other nets' wires where a new wire needs room, whatever
# their wire type or dont_touch. Every net that keeps its pins is therefore
# held for the route as a special net, with its wires copied into special
# wiring, which the router takes as fixed, unless its met1 or met2 wire
# crosses a cell with a pin on a net to be routed, whose access it would
# shut in, and it has no wire on met5. The copies go again
# afterwards, and the held nets keep their own wiring unchanged.
set names [split [string trim [exec cat $build/$from.nets]] "\n"]
set rerouted [dict create]
foreach name $names { dict set rerouted $name 1 }
set new_boxes {}
set pin_cells [dict create]
foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] { dict set pin_cells [[$iterm getInst] getName] 1 }
}
foreach name [dict keys $pin_cells] {
    set box [[$block findInst $name] getBBox]
    lappend new_boxes [list [expr {[$box xMin] - 500}] [expr {[$box yMin] - 500}] [expr {[$box xMax] + 500}] [expr {[$box yMax] + 500}]]
}
proc crosses_new_cell {box} {
    foreach new_box $::new_boxes {
        lassign $new_box x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
    }
    return 0
}
set held {}
set freed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $rerouted [$net getName]]} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set boxes {}
    set blocking 0
    set on_met5 0
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            lappend boxes [list via $via $x $y]
            set bottom [[$via getBottomLayer] getName]
        } else {
            lappend boxes [list layer [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set bottom [[$shape getTechLayer] getName]
        }
        if {$bottom in {li1 met1 met2} && [crosses_new_cell $box]} { set blocking 1 }
        if {[$shape isVia] && [[$via getTopLayer] getName] eq "met5"} { set on_met5 1 }
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} { set on_met5 1 }
    }
    if {$blocking && !$on_met5} {
        lappend freed [$net getName]
        continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    foreach entry $boxes {
        if {[lindex $entry 0] eq "via"} {
            odb::dbSBox_create $copy {*}[lrange $entry 1 end] NONE
        } else {
            odb::dbSBox_create $copy {*}[lrange $entry 1 end] NONE
        }
    }
    $net setSpecial
    lappend held $net
}
puts "eco: [llength $held] net(s) held, [llength $freed] free to make way at the pins to be routed: [lrange $freed 0 20]"

# Incremental global route
# The edits were made in earlier sessions, so each listed net is taken off
# its pins and put back after the router has started to watch, which marks
# it for routing, and its old wires go.
global_route -start_incremental
set count 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: net $name is not in the database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    incr count
}
global_route -end_incremental -congestion_report_file $build/$to.congestion.rpt
puts "eco: $count net(s) routed again"

# Detailed route, then antennas on the new wires
detailed_route -output_drc $build/$to.drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "antenna round $round: $violations net(s)"
    if {$violations == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_placement
    detailed_route -output_drc $build/$to.drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}

# Held wiring released
foreach net $held {
    foreach copy [$net getSWires] { odb::dbSWire_destroy $copy }
    $net clearSpecial
}
# The router's last check counted the copies' cuts against the nets' own
# vias, so the rules are checked again on the released wiring.
detailed_route -check_only -output_drc $build/$to.drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1
check_antennas -report_file $build/$to.antenna.rpt
puts "wiring faults: [wiring_faults]"
save_stage $to
