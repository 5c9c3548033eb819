# Plain SDC of one level, one mode and one corner, for chip integration

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

foreach name {LEVEL MODE CORNER LEFS LIBS NETLIST SPEF OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
foreach path [concat $::env(LEFS) $::env(LIBS) $::env(NETLIST) $::env(SPEF) constraints/$level.sdc] {
    if {![file readable $path]} { fail "cannot read $path" }
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Final views of the corner
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Constraint commands on record, by group of the hand-off SDC
# Each command that the project's SDC calls is kept with its arguments, as
# the timer received them, and is then passed on. Calls made from inside
# another recorded command are not kept. The timer reads the text of every
# calling frame as a list to find the SDC line, so the wrapper avoids {*}.
set groups {
    Clocks {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_clock_groups set_clock_gating_check set_sense}
    Exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing group_path}
    Derates {set_timing_derate}
    {Case analysis} {set_case_analysis}
    {Drivers and loads} {set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance
        set_max_fanout}
}
set recorded_commands [concat {*}[dict values $groups] set_input_delay set_output_delay]
namespace eval ::record {
    variable calls {}
    variable depth 0
}
foreach command $recorded_commands {
    rename ::$command ::record::timer_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        if {$::record::depth == 0} { lappend ::record::calls [list COMMAND $args] }
        incr ::record::depth
        set call [linsert $args 0 ::record::timer_COMMAND]
        set code [catch {uplevel 1 $call} result options]
        incr ::record::depth -1
        return -options $options $result
    }]
}

# Project constraints with the tree built
# pe_cluster reads its SDC with the driving cell, as the sign-off does, since
# ::timing_model_build is left unset.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
if {![llength $::record::calls]} { fail "constraints/$level.sdc set nothing" }

# Names for the timer's objects
set design [current_design]
set bus_width [dict create]
foreach port [get_ports *] {
    if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} { dict incr bus_width $bus }
}

proc port_names {ports} {
    set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
    foreach {pattern options} {{all_inputs} {} {all_inputs -no_clocks} {-no_clocks} {all_outputs} {}} {
        set command [lindex $pattern 0]
        set all [lsort -dictionary [lmap port [$command {*}$options] { get_full_name $port }]]
        if {$names eq $all} { return "\[$pattern\]" }
    }
    set bits [dict create]
    set singles {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
            dict lappend bits $bus $name
        } else {
            lappend singles $name
        }
    }
    set words $singles
    dict for {bus members} $bits {
        if {[llength $members] == [dict get $::bus_width $bus]} {
            lappend words "$bus\[*\]"
        } else {
            lappend words {*}$members
        }
    }
    return "\[get_ports {[join $words]}\]"
}

proc object_text {value} {
    if {$value eq $::design} { return {[current_design]} }
    set kinds [lsort -unique [lmap word $value {
        expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> kind] ? $kind : "text"}
    }]]
    if {[llength $kinds] != 1} { fail "mixed objects in one argument: $value" }
    switch [lindex $kinds 0] {
        text {
            if {[llength $value] == 1} { return $value }
            return [list $value]
        }
        Port { return [port_names $value] }
        Clock { return "\[get_clocks {[lmap clock $value { get_name $clock }]}\]" }
        Pin { return "\[get_pins {[lmap pin $value { get_full_name $pin }]}\]" }
        Instance { return "\[get_cells {[lmap cell $value { get_full_name $cell }]}\]" }
        Net { return "\[get_nets {[lmap net $value { get_full_name $net }]}\]" }
        LibertyCell { return "\[get_lib_cells {[lmap cell $value { string cat */ [get_name $cell] }]}\]" }
        default { fail "no SDC name for a [lindex $kinds 0] object" }
    }
}

proc command_text {command arguments} {
    return [join [list $command {*}[lmap word $arguments { object_text $word }]]]
}

# Clock arrival at a reference pin, {early late} in ns
# OpenSTA counts a -reference_pin delay from the pin's early clock arrival in
# a min check and from its late arrival in a max check, derates included.
proc reference_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} [string trim $line] -> name early late] && $name eq $clock} {
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                fail "no rising arrival of $clock at [get_full_name $pin]: $line"
            }
            return [list $early $late]
        }
    }
    fail "report_arrival of [get_full_name $pin] not understood: $text"
}

# A port delay with its reference pin folded into the figure
# Returns {clock pin early late line...}, one line for -min and one for -max.
proc plain_port_delay {command arguments} {
    set clock ""
    set pin ""
    set flags {}
    set positional {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -clock { set clock [lindex $arguments [incr i]] }
            -reference_pin { set pin [lindex $arguments [incr i]] }
            -min - -max - -rise - -fall - -add_delay { lappend flags $word }
            default {
                if {[string match -* $word]} { fail "$command: option $word is not handled" }
                lappend positional $word
            }
        }
    }
    if {[llength $positional] != 2 || $clock eq ""} { fail "$command [command_text {} $arguments]: not understood" }
    lassign $positional delay ports
    if {[regexp {^_[0-9a-f]+_p_Clock$} $clock]} { set clock [get_name $clock] }
    if {$pin eq ""} {
        return [list $clock "" "" "" [command_text $command $arguments]]
    }

    lassign [reference_arrival $pin $clock] early late
    set sides {}
    set other {}
    foreach flag $flags {
        if {$flag in {-min -max}} { lappend sides $flag } else { lappend other $flag }
    }
    if {![llength $sides]} { set sides {-min -max} }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set lines {}
    foreach side $sides {
        set arrival [expr {$side eq "-min" ? $early : $late}]
        set figure [format %.4f [expr {$delay + $sign * $arrival}]]
        lappend lines [join [list $command -clock $clock $side {*}$other $figure [port_names $ports]]]
    }
    return [list $clock [get_full_name $pin] $early $late {*}$lines]
}

# Hand-off SDC
file mkdir [file dirname $out]
set sdc [open $out.new w]
puts $sdc "# $level, mode $mode, for $corner alone"
puts $sdc "# Port delays count from the clock ports. Each figure is the block's budget plus"
puts $sdc "# (inputs) or less (outputs) the clock's arrival at one register of the block at"
puts $sdc "# this corner, early for -min and late for -max, so it holds at this corner alone."
foreach {heading commands} $groups {
    set lines {}
    foreach call $::record::calls {
        lassign $call command arguments
        if {$command in $commands} { lappend lines [command_text $command $arguments] }
    }
    if {[llength $lines]} {
        puts $sdc "\n# $heading"
        puts $sdc [join $lines "\n"]
    }
}

set references [dict create]
set delay_lines [dict create]
foreach call $::record::calls {
    lassign $call command arguments
    if {$command ni {set_input_delay set_output_delay}} continue
    set lines [lassign [plain_port_delay $command $arguments] clock pin early late]
    set reference [list $pin $early $late]
    if {[dict exists $references $clock] && [dict get $references $clock] ne $reference} {
        fail "port delays of $clock count from two reference pins"
    }
    dict set references $clock $reference
    dict lappend delay_lines $clock {*}$lines
}
dict for {clock lines} $delay_lines {
    puts $sdc "\n# Ports on $clock"
    lassign [dict get $references $clock] pin early late
    if {$pin ne ""} {
        puts $sdc [format "# Arrival at %s at %s: %.4f ns early, %.4f ns late" $pin $corner $early $late]
    }
    puts $sdc [join $lines "\n"]
}
close $sdc

# Every command that the timer holds is written
# write_sdc gives what the timer took from the project's SDC. A command there
# that the record lacks would be lost from the hand-off.
write_sdc $out.timer
set written [lsort -unique [lmap call $::record::calls { lindex $call 0 }]]
set held {}
foreach line [split [read [open $out.timer]] "\n"] {
    if {[regexp {^([a-z_]+)\s} $line -> command] && $command ni {current_design set_units}} { lappend held $command }
}
file delete $out.timer
foreach command [lsort -unique $held] {
    if {$command ni $written} { fail "the timer holds $command, which the hand-off SDC lacks" }
}

file rename -force $out.new $out
puts "hand-off SDC $out: [llength $::record::calls] commands, [join [dict keys $references]] port delays resolved at $corner"
