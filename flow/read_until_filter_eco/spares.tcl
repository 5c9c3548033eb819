# Metal-only ECO, step 1: the patch's gates on free spare cells of the
# released routed top. No cell is added, moved, resized or removed: each gate
# of ECO_SPARES takes the nearest free spare of its type, in the group that it
# names if any, whose inputs leave the group's tie net for the gate's nets.
source flow/common.tcl
set ::clock_tree_built 1
read_db $::env(START_DATABASE)
set block [ord::get_db_block]

# Names as the database keeps them
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend iterms $iterm
    }
    return $iterms
}

# Layers that a net's wiring uses
proc wire_layers {net} {
    set layers {}
    if {[$net getWire] eq "NULL"} { return $layers }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend layers [[$via getTopLayer] getName]
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    lsort -unique $layers
}

# Held masks
# A release net that gains or loses a pin is routed again on met1 to met3,
# so one whose wiring already reaches met4 or met5 can't serve.
proc on_held_layers {net} {
    expr {[llength [lsearch -all -inline -regexp [wire_layers $net] {^met[45]$}]] > 0}
}

# Spare cells
# Cell spare_GG_NN of group GG, with its inputs on the group's tie net
# spare_GG_low and its output open while it is free.
set ::used {}
proc tie_net {inst} {
    regexp {^spare_(\d+)_} [$inst getName] -> group
    find_net "spare_${group}_low"
}

proc is_free {inst} {
    if {[lsearch -exact $::used [$inst getName]] >= 0} { return 0 }
    set tie [tie_net $inst]
    foreach iterm [signal_iterms $inst] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} { return 0 }
        } elseif {[$iterm getNet] ne $tie} {
            return 0
        }
    }
    return 1
}

# A gate may name a spare group, for instance where the nearest group's pins
# are shut in by held wires.
proc nearest_spare {type point group} {
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} continue
        if {$group ne "" && ![string match "spare_${group}_*" [$inst getName]]} continue
        if {![string match "sky130_fd_sc_hd__${type}_*" [[$inst getMaster] getName]]} continue
        if {![is_free $inst]} continue
        set spacing [distance [center $inst] $point]
        if {$best eq "" || $spacing < $best_distance} {
            set best $inst
            set best_distance $spacing
        }
    }
    if {$best eq ""} { error "eco: no free spare of type $type[expr {$group eq "" ? "" : " in group $group"}]" }
    return $best
}

# Nets whose pins change, and the report
set ::changed {}
set ::report {}
proc connect {inst pin net_name} {
    set net [find_net $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} { error "eco: no net $net_name" }
        set net [odb::dbNet_create $::block $net_name]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin on [$inst getName]" }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::changed [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $touch
    lappend ::changed [$net getName]
}

# Place of a gate's fan-in and fan-out: the release cells on its nets, and
# the spares already chosen for the patch's other gates
proc anchor {pins moves} {
    set points {}
    foreach {pin net_name} $pins {
        set net [find_net $net_name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] { lappend points [center [$iterm getInst]] }
    }
    foreach {pin_path net_name} $moves {
        lappend points [center [find_inst [file dirname $pin_path]]]
    }
    if {![llength $points]} { return {} }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Patch
set gates {}
set moves {}
set domain {}
set source [open $::env(ECO_SPARES)]
foreach line [split [read $source] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch [lindex $line 0] {
        gate { lappend gates [list {*}[lrange $line 1 3] gate [lindex $line 4]] }
        flop { lappend gates [list {*}[lrange $line 1 3] flop [lindex $line 4]] }
        move { lappend moves [lindex $line 1] [lindex $line 2] }
        domain { set domain [lrange $line 1 end] }
        default { error "eco: line not understood: $line" }
    }
}
close $source

# Gates, in the patch's order
# A chosen spare counts at once as fan-in or fan-out of the gates after it,
# since its new nets are in the database, so a gate reached only through new
# nets lands beside its neighbours.
foreach gate $gates {
    lassign $gate name type pins kind group
    set gate_moves {}
    foreach {pin_path net_name} $moves {
        if {$net_name in $pins} { lappend gate_moves $pin_path $net_name }
    }
    set point [anchor $pins $gate_moves]
    if {$point eq ""} { error "eco: gate $name has no net that places it" }
    set spare [nearest_spare $type $point $group]
    lappend ::used [$spare getName]
    $spare setDoNotTouch 0
    set tie [tie_net $spare]
    foreach iterm [signal_iterms $spare] {
        if {[$iterm getNet] eq $tie} {
            lappend ::changed [$tie getName]
            $iterm disconnect
        }
    }
    foreach {pin net_name} $pins {
        connect $spare $pin $net_name
    }
    lappend ::report [format "%-14s %-28s %-10s at %8.2f %8.2f um, %6.1f um from its nets" $name \
        [[$spare getMaster] getName] [$spare getName] [expr {[lindex [center $spare] 0] / 1000.0}] \
        [expr {[lindex [center $spare] 1] / 1000.0}] [expr {[distance [center $spare] $point] / 1000.0}]]
    if {$kind eq "flop"} {
        set flop $spare
        set flop_name $name
    }
}
foreach {pin_path net_name} $moves {
    connect [find_inst [file dirname $pin_path]] [file tail $pin_path] $net_name
}

# Flop's clock, reset and scan enable
# Each is the net of the domain's registers whose driver is nearest the flop,
# among nets routed on met1 to met3 only.
set registers {}
foreach inst [$block getInsts] {
    foreach pattern $domain {
        if {[string match $pattern [$inst getName]]} { lappend registers $inst; break }
    }
}
if {![llength $registers]} { error "eco: no register matches the domain $domain" }
proc nearest_net {registers pin flop} {
    set best ""
    foreach inst $registers {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[on_held_layers $net]} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set spacing [distance [center [$driver getInst]] [center $flop]]
            if {$best eq "" || $spacing < $best_distance} {
                set best $net
                set best_distance $spacing
            }
        }
    }
    if {$best eq ""} { error "eco: no net on $pin of the domain's registers can serve" }
    return $best
}
foreach pin {CLK RESET_B SCE} {
    set net [nearest_net $registers $pin $flop]
    connect $flop $pin [$net getName]
    lappend ::report [format "%-14s %-8s on %s" $flop_name $pin [$net getName]]
}

# Place in a scan chain
# Between two of the domain's registers that follow each other in a chain,
# where the detour through the flop is shortest.
set best ""
foreach inst $registers {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [set net [$scan_in getNet]] eq "NULL" || [on_held_layers $net]} continue
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal] || [[$driver getMTerm] getName] ne "Q"} continue
        set previous [$driver getInst]
        if {[lsearch -exact $registers $previous] < 0} continue
        set detour [expr {[distance [center $previous] [center $flop]] + [distance [center $flop] [center $inst]] \
            - [distance [center $previous] [center $inst]]}]
        if {$best eq "" || $detour < $best_detour} {
            set best [list $previous $inst $net]
            set best_detour $detour
        }
    }
}
if {$best eq ""} { error "eco: no chain link between the domain's registers can serve" }
lassign $best previous next link
connect $flop SCD [$link getName]
connect $next SCD [[[$flop findITerm Q] getNet] getName]
lappend ::report [format "%-14s SCD      after %s, before %s (detour %.1f um)" $flop_name \
    [$previous getName] [$next getName] [expr {$best_detour / 1000.0}]]

# Spares keep their dont_touch, used or not
foreach name $::used { [$block findInst $name] setDoNotTouch 1 }

# Nets whose pins changed, for the routing step
# A net already wired on met4 or met5 would lose those shapes when it is
# routed again, so the mapping must choose another.
set names [lsort -unique $::changed]
foreach name $names {
    if {[on_held_layers [find_net $name]]} { error "eco: net $name has wire on met4 or met5" }
}
set out [open $build/spares.nets w]
puts $out [join $names "\n"]
close $out
set out [open $build/spares.cells w]
puts $out [join $::used "\n"]
close $out
set out [open $build/spares.rpt w]
puts $out [join $::report "\n"]
puts $out "nets whose pins changed: [llength $names]"
close $out
puts [join $::report "\n"]
puts "eco: [llength $::used] spare cell(s) used, [llength $names] net(s) with changed pins"
save_stage spares
