# Functional ECO, step 1: carry the patch's cones into release 1.0's routed top
source flow/common.tcl
set ::clock_tree_built 1
read_db $::env(START_DATABASE)
read_sdc constraints/$level.sdc
set block [ord::get_db_block]
set masters_before [eco_masters]

# Names as the database keeps them
# Escaped netlist names with brackets may be held with or without a
# backslash before each bracket.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst_name" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: $inst_name/$pin is not connected" }
    return $net
}

# A reference of the patch: {net NAME}, {pin INSTANCE PIN} or {port NAME}
proc resolve {reference} {
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [find_net $name]
            if {$net eq "NULL"} { error "eco: no net $name" }
            return $net
        }
        pin { return [pin_net $name $pin] }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco: no port $name" }
            return [$bterm getNet]
        }
    }
    error "eco: reference $reference not understood"
}

# Edits of the patch
set ::new_cells {}
set ::new_registers {}
set ::touched_nets {}
set ::orphan_nets {}

proc eco_cell {name master} {
    set name [string map {[ \\[ ] \\]} $name]
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} { error "eco: cannot create $name ($master)" }
    lappend ::new_cells $cell
}

proc eco_net {name} {
    if {[find_net $name] eq "NULL"} { odb::dbNet_create $::block [string map {[ \\[ ] \\]} $name] }
}

proc eco_connect {inst_name pin reference} {
    set net [resolve $reference]
    [[find_inst $inst_name] findITerm $pin] connect $net
    lappend ::touched_nets [$net getName]
}

# Loads of a net, leaving out antenna load cells, whose outputs are open
proc real_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set used 0
        foreach other [[$iterm getInst] getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
        }
        incr count $used
    }
    return $count
}

# A changed register keeps the repeaters that its input net already has,
# where they serve it alone: the new cone drives the first of them, which
# lies beside the old cone, so long paths (such as the eject command's to the
# readout macro) keep their buffering and places.
proc eco_reconnect {inst_name pin reference} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    set attach $iterm
    set inverted 0
    while 1 {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] || [real_loads $net] != 1} break
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
        set iterm [repeater_input [$driver getInst]]
        if {[regexp {inv} [[[$driver getInst] getMaster] getName]]} { set inverted [expr {!$inverted}] }
        if {!$inverted} { set attach $iterm }
    }
    set old_net [$attach getNet]
    $attach disconnect
    lappend ::orphan_nets $old_net
    lappend ::touched_nets [$old_net getName]
    set net [resolve $reference]
    $attach connect $net
    lappend ::touched_nets [$net getName]
    if {$attach ne [[find_inst $inst_name] findITerm $pin]} {
        puts "eco: $inst_name/$pin keeps its repeaters, driven at [[$attach getInst] getName]"
    }
}

# New registers are scan flops from the start. Clock, reset and scan enable
# come from a register of the same clock and reset, whose leaf nets the tree
# already drives, so the tree gains a sink and no branch.
proc eco_register {name master sibling} {
    set twin [scan_twin $master]
    if {$twin eq ""} { error "eco: no scan twin for $master" }
    eco_cell $name $twin
    set register [find_inst $name]
    set model [find_inst $sibling]
    foreach pin {CLK RESET_B SET_B SCE} {
        set source [$model findITerm $pin]
        if {$source eq "NULL" || [$source getNet] eq "NULL"} continue
        [$register findITerm $pin] connect [$source getNet]
        lappend ::touched_nets [[$source getNet] getName]
    }
    lappend ::new_registers [list $register $model]
}

proc eco_drive_port {port reference} {
    error "eco: the patch drives port $port, which this step does not handle"
}

source $build/patch.tcl

# Scan chains
# Each new register goes into its model's chain, right after the model.
foreach pair $::new_registers {
    lassign $pair register model
    set model_output [[$model findITerm Q] getNet]
    set next {}
    foreach iterm [$model_output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next $iterm }
    }
    if {[llength $next] != 1} {
        error "eco: [$model getName] feeds [llength $next] scan inputs, not one"
    }
    set next [lindex $next 0]
    $next disconnect
    $next connect [[$register findITerm Q] getNet]
    [$register findITerm SCD] connect $model_output
    lappend ::touched_nets [$model_output getName] [[[$register findITerm Q] getNet] getName]
    puts "scan: [$register getName] after [$model getName], before [[$next getInst] getName]"
}

# Dead gates
# A net that lost its last load takes its driver with it, back through the
# cone, as long as the driver is plain logic or a repeater.
proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set removed {}
set work {}
foreach net $::orphan_nets { lappend work [$net getName] }
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [has_loads $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    foreach driver $drivers {
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {__(s?e?df|dl|sdl|conb_)} [$master getName]]} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend work [[$iterm getNet] getName]
                lappend ::touched_nets [[$iterm getNet] getName]
            }
        }
        lappend removed "[$driver getName] [$master getName]"
        odb::dbInst_destroy $driver
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed] dead cell(s) removed"
foreach line $removed { puts "  removed $line" }

# Nets whose pins changed, for the routing step
set names {}
foreach name $::touched_nets {
    if {[$block findNet $name] ne "NULL"} { lappend names $name }
}
set out [open $build/edit.nets w]
puts $out [join [lsort -unique $names] "\n"]
close $out
puts "eco: [llength [lsort -unique $names]] net(s) with changed pins"

set out [open $build/edit.cells w]
foreach cell $::new_cells { puts $out [$cell getName] }
close $out

eco_report_changes $masters_before $build/edit.changes.rpt
save_stage edit
