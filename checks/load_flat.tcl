# Both levels linked flat, with each level's parasitics, at one corner in one mode

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

foreach name {OUT CORNER MODE TOP_NETLIST CLUSTER_NETLIST TOP_SPEF CLUSTER_SPEF KIT_COPIES CLOCKS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set views [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
    $::env(KIT_COPIES)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
    $::env(KIT_COPIES)/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
    macro/readout_macro_$corner.lib]
foreach path [concat $views $::env(TOP_NETLIST) $::env(CLUSTER_NETLIST) $::env(TOP_SPEF) $::env(CLUSTER_SPEF)] {
    if {![file readable $path]} { fail "cannot read $path" }
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Views and netlists
foreach view $views {
    read_liberty $view
}
read_verilog $::env(CLUSTER_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design read_until_filter

# Parasitics
read_spef $::env(TOP_SPEF)
foreach cluster {u_cluster0 u_cluster1 u_cluster2 u_cluster3} {
    if {[get_property [get_cells $cluster] ref_name] ne "pe_cluster"} { fail "$cluster is not a pe_cluster" }
    read_spef -path $cluster $::env(CLUSTER_SPEF)
}

# Constraints of the mode
# Clocks are propagated once the trees are built. Placed netlists have none,
# so they are timed with ideal clocks.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
read_sdc constraints/read_until_filter.sdc

# Every driver annotated
set out $::env(OUT)
file mkdir $out
report_parasitic_annotation -report_unannotated > $out/annotation_${mode}_$corner.rpt
set annotation [read [open $out/annotation_${mode}_$corner.rpt]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
    fail "annotation report not understood ($out/annotation_${mode}_$corner.rpt)"
}
# Drivers without a load are left out, and so are tie cells, whose constant
# nets the placement estimate skips.
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { fail "annotation report names $name, which is not in the design" }
    if {![catch {get_property $pin lib_pin_name} lib_pin] && $lib_pin in {HI LO}} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}

# Nets across a cluster boundary
# The timer counts such a net as annotated when either level's file holds its
# part, so each cluster pin in use must also stand in both files.
proc spef_pins {path} {
    set text [read [open $path]]
    set names [dict create]
    foreach {- key name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
        dict set names *$key $name
    }
    set pins [dict create]
    foreach {- kind name} [regexp -all -inline -line {^\*([PI]) (\S+) [IOB]} $text] {
        if {$kind eq "I"} {
            set separator [string last : $name]
            set instance [string range $name 0 [expr {$separator - 1}]]
            if {[dict exists $names $instance]} { set instance [dict get $names $instance] }
            set name $instance/[string range $name [expr {$separator + 1}] end]
        } elseif {[dict exists $names $name]} {
            set name [dict get $names $name]
        }
        dict set pins $name 1
    }
    return $pins
}
set cluster_pins [spef_pins $::env(CLUSTER_SPEF)]
set top_pins [spef_pins $::env(TOP_SPEF)]
foreach cluster {u_cluster0 u_cluster1 u_cluster2 u_cluster3} {
    foreach pin [get_pins $cluster/*] {
        set port [string range [get_full_name $pin] [string length $cluster/] end]
        set inside [llength [get_pins -quiet -of_objects [get_nets -quiet $cluster/$port]]]
        set top_net [get_nets -quiet -of_objects $pin]
        set outside [llength [get_ports -quiet -of_objects $top_net]]
        set tied 0
        foreach other [get_pins -quiet -of_objects $top_net] {
            if {![string match $cluster/* [get_full_name $other]]} { incr outside }
            if {![catch {get_property $other lib_pin_name} lib_pin] && $lib_pin in {HI LO}} { set tied 1 }
        }
        if {$inside && ![dict exists $cluster_pins $port]} { lappend unannotated "$cluster/$port (inside)" }
        if {$outside && !$tied && ![dict exists $top_pins $cluster/$port]} { lappend unannotated "$cluster/$port (outside)" }
    }
}
