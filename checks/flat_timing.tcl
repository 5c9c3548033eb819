# Flat setup or hold of both levels, one mode at one corner
source checks/load_flat.tcl

set side $::env(SIDE)
set delay [dict get {setup max hold min} $side]
set name ${mode}_${corner}_$side
set failures {}
if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] loaded nets without parasitics: [join [lrange $unannotated 0 4] {, }]"
}

# Whole design
set wns [worst_slack -$delay]
set tns [total_negative_slack -$delay]
if {abs($wns) > 1e20} { fail "$name: no constrained path" }
if {$wns < 0} { lappend failures [format "%s: WNS %.3f ns, TNS %.3f ns" $name $wns $tns] }
report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $out/$name.rpt

# Paths across a cluster boundary, each cluster pin but the clock
set boundary {}
foreach cluster {u_cluster0 u_cluster1 u_cluster2 u_cluster3} {
    foreach pin [get_pins $cluster/*] {
        if {[get_full_name $pin] ne "$cluster/clk"} { lappend boundary $pin }
    }
}
report_checks -path_delay $delay -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 > $out/${name}_boundary.rpt
set report [read [open $out/${name}_boundary.rpt]]
set paths [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $report]
set starts [regexp -all -inline -line {^Startpoint: (\S+)} $report]
set ends [regexp -all -inline -line {^Endpoint: (\S+)} $report]
if {[llength $paths] == 0 || [llength $paths] != [llength $starts] || [llength $paths] != [llength $ends]} {
    fail "$name: boundary report not understood ($out/${name}_boundary.rpt)"
}
set rows {}
foreach {- slack} $paths {- start} $starts {- end} $ends {
    lappend rows [list $slack $start $end]
}
puts "worst paths across a cluster boundary, $side, $mode, $corner"
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    puts [format "  %8.3f  %s -> %s" {*}$row]
}
set boundary_wns [lindex [lsort -real -index 0 $rows] 0 0]

# Each hop, by cluster and port group
# A group with no timed path in this mode (chain data into plain D pins
# during shift, say) reads as a dash.
set hops [open $out/${name}_hops.txt w]
puts $hops [format "%-11s %-10s %5s %9s  %s" cluster group pins slack endpoint]
foreach cluster {u_cluster0 u_cluster1 u_cluster2 u_cluster3} {
    foreach group {chain_in chain_out ref_in ref_out scan_in scan_out rst_n} {
        set pins [get_pins -quiet $cluster/${group}*]
        if {![llength $pins]} { fail "$name: $cluster has no pins $group*" }
        set worst [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
        if {[llength $worst]} {
            set path [lindex $worst 0]
            puts $hops [format "%-11s %-10s %5d %9.3f  %s" $cluster $group [llength $pins] \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        } else {
            puts $hops [format "%-11s %-10s %5d %9s" $cluster $group [llength $pins] -]
        }
    }
}
close $hops

# Summary row
set summary [open $out/$name.summary w]
puts $summary [format "%-6s %-13s %-5s %9.3f %9.3f %9d %9d %9.3f %6d" $mode $corner $side $wns $tns \
    [sta::endpoint_count] [sta::endpoint_violation_count $delay] $boundary_wns [llength $unannotated]]
close $summary

foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures]} { exit 1 }
puts [format "flat timing %s: pass, WNS %.3f ns, TNS %.3f ns, worst across a boundary %.3f ns" $name $wns $tns $boundary_wns]
