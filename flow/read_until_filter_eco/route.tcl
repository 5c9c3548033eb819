# Metal-only ECO, step 2: route the nets whose pins changed on met1 to met3,
# with every other net held
source flow/common.tcl
set ::clock_tree_built 1
load_stage spares
set block [ord::get_db_block]

# The changed nets are guided and routed on met1 to met3 only, so that via3
# and every layer above keep the routed top's shapes.
set_routing_layers -signal met1-met3 -clock met1-met3
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.2

# Held wiring
# The router moves other nets' wires where a new wire needs room, whatever
# their wire type or dont_touch. Every other net is therefore held for the
# route as a special net, with its wires copied into special wiring, which
# the router takes as fixed. The copies go again afterwards, and the held
# nets keep their own wiring unchanged.
set names [split [string trim [exec cat $build/spares.nets]] "\n"]
set rerouted [dict create]
foreach name $names { dict set rerouted $name 1 }
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $rerouted [$net getName]]} continue
    set copy [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $copy $via {*}[$shape getViaXY] NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $copy [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    $net setSpecial
    lappend held $net
}
puts "eco: [llength $held] net(s) held"

# Incremental global route
# The edits were made in an earlier session, so each changed net is taken
# off its pins and put back after the router has started to watch, which
# marks it for routing, and its old wires go.
global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: net $name is not in the database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $touch
    }
}
global_route -end_incremental -congestion_report_file $build/route.congestion.rpt
puts "eco: [llength $names] net(s) routed again"

# Detailed route
detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer met1 -top_routing_layer met3 -verbose 1

# Antennas
# No diode can be added in metal, so a violation on a new wire is mended by
# metal bridges alone, and routed again on met1 to met3.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "antenna round $round: $violations net(s)"
    if {$violations == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -spare_given
    detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer met1 -top_routing_layer met3 -verbose 1
}

# Held wiring released
foreach net $held {
    foreach copy [$net getSWires] { odb::dbSWire_destroy $copy }
    $net clearSpecial
}

# The router's last check counted the copies' cuts against the nets' own
# vias, so the rules are checked again on the released wiring.
detailed_route -check_only -output_drc $build/route.drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1
set violations [check_antennas -report_file $build/route.antenna.rpt]
puts "antenna violations: $violations"
puts "wiring faults: [wiring_faults]"
save_stage route
