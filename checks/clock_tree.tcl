# Clock arrival at the flops and clock pins of one view at one corner
# VIEW is a level (its database and extracted parasitics) or flat (both
# levels' netlists as checks/load_flat.tcl links them).

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

foreach name {VIEW CORNER OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set design_view $::env(VIEW)
set corner $::env(CORNER)
set out $::env(OUT)
if {$design_view ni {pe_cluster read_until_filter flat}} { fail "unknown view $design_view" }
file mkdir $out

# Inputs of the view
set inputs [dict get {pe_cluster {DATABASE SPEF} read_until_filter {DATABASE SPEF}
    flat {TOP_NETLIST CLUSTER_NETLIST TOP_SPEF CLUSTER_SPEF}} $design_view]
foreach name $inputs {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    if {![file readable $::env($name)]} { fail "$name: cannot read $::env($name)" }
    if {[string match *SPEF $name]} { puts "parasitics $name: $::env($name)" }
}

# Bounds
# Within a cluster the flip-flop spread at ff must stay under 0.16 ns, so that
# no two flops need a hold cell between them: the fastest clock to Q of the
# scan flops in use (sdfrtp_1, 0.193 ns at 0.05 ns of clock slew and 4 fF,
# early derate 0.95) plus the least negative hold time (D, -0.030 ns) less
# the 0.05 ns hold uncertainty, all at ff_n40C_1v95. The same figures at
# ff_100C_1v95 give a looser bound, so 0.16 ns is held at every ff corner. The
# chain joins neighbouring PEs across the whole cluster, so the bound suits
# it. The top's flops lie up to 3 mm apart in units that meet only through
# the registers at their ports, and the few short paths between them are held
# by the sign-off hold check, so the top's spread is reported without a
# bound. Flat, the means of the two levels' flops must lie within the top
# tree's skew bound of 0.2 ns at every corner, since the hop budgets count on
# both levels being clocked together.
set spread_bound 0.16
set level_bound 0.2

# Views, parasitics and constraints
if {$design_view eq "flat"} {
    set ::env(MODE) func
    set ::env(CLOCKS) propagated
    source checks/load_flat.tcl
    if {[llength $unannotated]} {
        fail "[llength $unannotated] loaded nets without parasitics: [join [lrange $unannotated 0 4] {, }]"
    }
} else {
    set ::env(LEVEL) $design_view
    set ::env(CORNER) $corner
    source flow/common.tcl
    read_db $::env(DATABASE)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/$design_view.sdc

    # Clock nets annotated
    set annotation_report $out/${design_view}_${corner}_annotation.rpt
    report_parasitic_annotation -report_unannotated > $annotation_report
    set annotation [read [open $annotation_report]]
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        fail "annotation report not understood ($annotation_report)"
    }
    set unannotated {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin ne "" && [llength [get_property $pin clocks]]} { lappend unannotated $name }
    }
    if {[llength $unannotated]} {
        fail "[llength $unannotated] clock drivers without parasitics: [join [lrange $unannotated 0 4] {, }]"
    }
}

# Bad inputs
# CHECK_BAD=1 moves one flop's clock pin onto the clk port's net, ahead of
# the whole tree, so that the spread bound is seen to fail. CHECK_BAD=2 (flat
# view) does so with every cluster's root clock buffer, so that the clusters
# run ahead of the top and the bound on the levels' means is seen to fail.
if {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD) == 1} {
    set flop [lindex [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdf*"] 0]
    set clock_pins [get_pins [get_full_name $flop]/CLK]
} elseif {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD) == 2} {
    set clock_pins [get_pins u_cluster*/clkbuf_0_clk/A]
    if {[llength $clock_pins] != 4} { fail "bad input: found [llength $clock_pins] cluster root buffers, not 4" }
} else {
    set clock_pins {}
}
foreach clock_pin $clock_pins {
    set port_net [get_nets -of_objects [get_ports clk]]
    disconnect_pin [get_nets -of_objects $clock_pin] $clock_pin
    connect_pin $port_net $clock_pin
    puts "bad input: [get_full_name $clock_pin] moved onto [get_full_name $port_net]"
}

# Arrival of the rising edge, counted from the clock port, midway between the
# early and the late arrival. The derates are 0.95 and 1.05 on every cell and
# wire of a tree, so this is the arrival without OCV.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} { return "" }
    return [expr {($early + $late) / 2.0}]
}

proc add_pin {clock group time pin} {
    dict update ::groups $clock clock_groups {
        dict lappend clock_groups $group [list $time $pin]
    }
}

# Clock pins by group
# Flip-flops are the standard-cell flops alone. SRAM clock pins (clk0, clk1),
# the readout macro's clk and, at the top, the clusters' clk pins each have a
# group of their own, and the flat view also splits the flip-flops by level.
set groups [dict create]
set missing {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set port [get_property $pin lib_pin_name]
        if {[string match sky130_fd_sc_hd__*df* $master] && $port eq "CLK"} {
            set group flip-flops
        } elseif {[string match sky130_sram_* $master]} {
            set group "SRAM clock pins"
        } elseif {$master eq "readout_macro"} {
            set group "readout clk"
        } elseif {$master eq "pe_cluster"} {
            set group "cluster clk pins"
        } else {
            fail "[get_full_name $pin]: register of no known kind ($master/$port)"
        }
        set time [arrival $pin]
        if {$time eq ""} {
            lappend missing [get_full_name $pin]
            continue
        }
        add_pin $name $group $time [get_full_name $pin]
        if {$design_view eq "flat" && $group eq "flip-flops"} {
            set level [expr {[regexp {^u_cluster[0-3]/} [get_full_name $pin]] ? "cluster flip-flops" : "top flip-flops"}]
            add_pin $name $level $time [get_full_name $pin]
        }
    }
}
if {[llength $missing]} { fail "[llength $missing] register clock pins without an arrival: [join [lrange $missing 0 4] {, }]" }

# Clock gates (sdlclkp), at their CLK pin
foreach gate [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"] {
    set pin [get_pins [get_full_name $gate]/CLK]
    set time [arrival $pin]
    if {$time eq ""} { fail "[get_full_name $pin]: clock gate without an arrival" }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { fail "[get_full_name $pin]: clock gate reached by [llength $clocks] clocks" }
    add_pin [get_name [lindex $clocks 0]] "clock gates" $time [get_full_name $pin]
}
if {![dict size $groups]} { fail "no clock reaches a register" }

# Summary, one row a group of one clock
#   count     pins in the group
#   earliest  first arrival over the group (ns)
#   latest    last arrival over the group (ns)
#   spread    latest less earliest (ns)
#   mean      average arrival (ns), from which the port budgets count
# The .pins file lists the five pins at either end of each group.
set summary [open $out/${design_view}_$corner.summary w]
set detail [open $out/${design_view}_$corner.pins w]
set failures {}
set means [dict create]
set order {flip-flops "top flip-flops" "cluster flip-flops" "clock gates" "SRAM clock pins" "readout clk" "cluster clk pins"}
foreach name [lsort [dict keys $groups]] {
    set clock_groups [dict get $groups $name]
    if {![dict exists $clock_groups flip-flops]} { fail "$name reaches no flip-flop" }
    foreach group $order {
        if {![dict exists $clock_groups $group]} continue
        set pins [lsort -real -index 0 [dict get $clock_groups $group]]
        set earliest [lindex $pins 0 0]
        set latest [lindex $pins end 0]
        set spread [expr {$latest - $earliest}]
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [lindex $pin 0]}]
        }
        set mean [expr {$sum / [llength $pins]}]
        puts $summary [format "%-17s %-12s %-8s %-18s %5d %8.3f %8.3f %8.3f %8.3f" \
            $design_view $corner $name $group [llength $pins] $earliest $latest $spread $mean]

        puts $detail "$name $group"
        set ends [expr {[llength $pins] > 10 ? [concat [lrange $pins 0 4] [lrange $pins end-4 end]] : $pins}]
        foreach pin $ends {
            puts $detail [format "  %8.3f  %s" {*}$pin]
        }

        if {$design_view eq "pe_cluster" && $group eq "flip-flops" && [string match ff_* $corner] \
                && $spread > $spread_bound} {
            lappend failures [format "%s %s %s: flip-flop spread %.3f ns over the bound of %.2f ns (%s at %.3f, %s at %.3f)" \
                $design_view $corner $name $spread $spread_bound [lindex $pins 0 1] $earliest [lindex $pins end 1] $latest]
        }
        dict set means $name $group $mean
    }
}
if {$design_view eq "flat"} {
    set top_mean [dict get $means clk "top flip-flops"]
    set cluster_mean [dict get $means clk "cluster flip-flops"]
    set offset [expr {$top_mean - $cluster_mean}]
    puts [format "flat %s: top flops %.3f ns, cluster flops %.3f ns on average, %+.3f ns apart" $corner $top_mean $cluster_mean $offset]
    if {abs($offset) > $level_bound} {
        lappend failures [format "flat %s clk: the levels' flops lie %.3f ns apart on average, over the bound of %.2f ns" \
            $corner $offset $level_bound]
    }
}
close $summary
close $detail
puts [exec cat $out/${design_view}_$corner.summary]

foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures]} { exit 1 }
puts "clock tree $design_view $corner: pass"
