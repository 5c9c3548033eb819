# Port and design slack of one level under one SDC, compared with another's

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

foreach name {LEVEL MODE CORNER LEFS LIBS NETLIST SPEF SDC FIGURES} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set name "$level $mode $corner"
foreach path [concat $::env(LEFS) $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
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

# Every loaded net annotated
# Drivers without a load and tie cells carry no timing and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { fail "$name: annotation report not understood" }
set unannotated {}
foreach line [split $annotation "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match Found* $pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
        if {![catch {get_property $pin lib_pin_name} lib_pin] && $lib_pin in {HI LO}} continue
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $pin_name] ne ""} {
        # A port's net goes by the port's name
        set net [get_nets -quiet $pin_name]
    } else {
        fail "$name: annotation report names $pin_name, which is not in the design"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $pin_name
    }
}
if {[llength $unannotated]} {
    fail "$name: [llength $unannotated] loaded nets without parasitics, [join [lrange $unannotated 0 4] {, }]"
}

# Constraints
# The project's SDC reads its mode and sees the built tree. The hand-off SDC
# sets neither and takes these variables as it takes any other.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Worst path through each port
# A port with no constrained path is written with a dash in place of its
# clock and slack, so that a constraint lost on one side still shows.
proc port_figure {option port delay} {
    set worst ""
    set clock -
    foreach path_end [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set property [expr {$option eq "-from" ? "startpoint_clock" : "endpoint_clock"}]
            set clock [get_name [get_property $path_end $property]]
        }
    }
    if {$worst eq ""} { set worst - }
    return [list $clock $worst]
}

# Whole design and each port, setup and hold
set figures [dict create]
foreach {side delay} {setup max hold min} {
    set wns [worst_slack -$delay]
    if {abs($wns) > 1e20} { fail "$name: no constrained $side path" }
    dict set figures "$side wns" $wns
    dict set figures "$side tns" [total_negative_slack -$delay]
    foreach port [all_inputs -no_clocks] {
        dict set figures "$side input [get_full_name $port]" [port_figure -from $port $delay]
    }
    foreach port [all_outputs] {
        dict set figures "$side output [get_full_name $port]" [port_figure -to $port $delay]
    }
}

set file [open $::env(FIGURES) w]
dict for {key value} $figures {
    puts $file [join [concat $key $value]]
}
close $file
puts [format "%s: %s, setup WNS %.4f ns, hold WNS %.4f ns, %d figures" $name [file tail $::env(SDC)] \
    [dict get $figures "setup wns"] [dict get $figures "hold wns"] [dict size $figures]]
if {![info exists ::env(AGAINST)]} { exit 0 }

# Comparison with the other SDC's figures
proc read_figures {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set found [dict create]
    foreach line [split [string trim [read [open $path]]] "\n"] {
        if {[regexp {^(setup|hold) (wns|tns) (\S+)$} $line -> side key value] && [string is double -strict $value]} {
            dict set found "$side $key" [list - $value]
        } elseif {[regexp {^(setup|hold) (input|output) (\S+) (\S+) (\S+)$} $line -> side direction port clock slack]
                  && ($slack eq "-" || [string is double -strict $slack])} {
            dict set found "$side $direction $port" [list $clock $slack]
        } else {
            fail "$path: line not understood: $line"
        }
    }
    foreach key {"setup wns" "setup tns" "hold wns" "hold tns"} {
        if {![dict exists $found $key]} { fail "$path: no $key" }
    }
    return $found
}
set reference [read_figures $::env(AGAINST)]
set own [read_figures $::env(FIGURES)]

set tolerance 0.001
set differences {}
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $own]]] {
    if {![dict exists $reference $key] || ![dict exists $own $key]} {
        lappend differences "$key: on one side only"
        continue
    }
    lassign [dict get $reference $key] first_clock first_slack
    lassign [dict get $own $key] second_clock second_slack
    if {$first_clock ne $second_clock || ($first_slack eq "-") != ($second_slack eq "-")
        || ($first_slack ne "-" && abs($first_slack - $second_slack) > $tolerance)} {
        lappend differences "$key: $first_clock $first_slack against $second_clock $second_slack"
    }
}

# Rows of the summary: WNS, TNS and the worst slack of each port group
# (inputs and outputs by clock), project figures beside hand-off figures
set rows [dict create]
foreach {label figures_of} [list project $reference handoff $own] {
    dict for {key value} $figures_of {
        lassign $key side kind
        lassign $value clock slack
        if {$slack eq "-"} continue
        set row [expr {$kind in {wns tns} ? "$side [string toupper $kind]" : "$side ${kind}s $clock"}]
        if {![dict exists $rows $row $label] || $slack < [dict get $rows $row $label]} {
            dict set rows $row $label $slack
        }
    }
}
set order {}
foreach side {setup hold} {
    lappend order "$side WNS" "$side TNS"
    foreach row [lsort [dict keys $rows]] {
        if {[string match "$side *s *" $row]} { lappend order $row }
    }
}
set summary [open [file rootname $::env(FIGURES)].summary w]
foreach row $order {
    set figures_of_row {}
    foreach label {project handoff} {
        if {[dict exists $rows $row $label]} {
            lappend figures_of_row [format %.4f [dict get $rows $row $label]]
        } else {
            lappend figures_of_row -
        }
    }
    puts $summary [format "%-18s %-6s %-13s %-20s %9s %9s" $level $mode $corner $row {*}$figures_of_row]
}
close $summary

foreach difference [lrange $differences 0 19] {
    puts "FAIL  $difference"
}
if {[llength $differences]} {
    puts "handoff sdc $name: [llength $differences] figures differ"
    exit 1
}
puts "handoff sdc $name: pass, [dict size $reference] figures within 1 ps"
