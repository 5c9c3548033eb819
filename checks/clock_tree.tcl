# Utilization, clock latency and skew of one level's database
source flow/common.tcl

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

foreach name {DATABASE SPEF OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach path [list $::env(DATABASE) $::env(SPEF)] {
    if {![file readable $path]} { fail "cannot read $path" }
}
set out $::env(OUT)
file mkdir $out

read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$level.sdc

# Utilization: standard cells over the core less each macro and its 20 um halo
# The kit's decap_12 is a LEF block, so blocks are told apart by name.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
set cells 0.0
set halo [expr {20.0 * $dbu}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set free [expr {$free - ([$box getDX] + 2 * $halo) * ([$box getDY] + 2 * $halo)}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {$free <= 0 || $cells == 0} { fail "no core area or no cells in $::env(DATABASE)" }
set utilization [expr {100.0 * $cells / $free}]

# Latency and skew of each clock
report_clock_latency -digits 3 > $out/${level}_latency.rpt
report_clock_skew -setup -digits 3 > $out/${level}_skew_setup.rpt
report_clock_skew -hold -digits 3 > $out/${level}_skew_hold.rpt
proc clock_figures {path pattern} {
    set figures {}
    set clock ""
    foreach line [split [read [open $path]] "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock]} continue
        if {$clock ne "" && ![dict exists $figures $clock] && [regexp $pattern $line -> first second]} {
            dict set figures $clock [list $first $second]
        }
    }
    return $figures
}
set latency [clock_figures $out/${level}_latency.rpt {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$}]
set setup_skew [clock_figures $out/${level}_skew_setup.rpt {^\s*(-?[0-9.]+)()\s+setup skew$}]
set hold_skew [clock_figures $out/${level}_skew_hold.rpt {^\s*(-?[0-9.]+)()\s+hold skew$}]
set clocks [dict keys $latency]
if {[llength $clocks] == 0} { fail "no clock latency in $out/${level}_latency.rpt" }

set summary [open $out/$level.summary w]
foreach clock $clocks {
    foreach figures [list $setup_skew $hold_skew] {
        if {![dict exists $figures $clock]} { fail "no skew for $clock in the skew reports" }
    }
    lassign [dict get $latency $clock] earliest latest
    puts $summary [format "%-24s %-8s %6.1f%% %8.3f %8.3f %8.3f %11.3f %10.3f" $level $clock $utilization $earliest $latest \
        [expr {$latest - $earliest}] [lindex [dict get $setup_skew $clock] 0] [lindex [dict get $hold_skew $clock] 0]]
}

# Cluster registers seen from the top: the top's arrival at each cluster
# clock pin plus the cluster's own insertion delay
if {$level eq "read_until_filter"} {
    set cluster_summary $::env(CLUSTER_SUMMARY)
    if {![file readable $cluster_summary]} { fail "cannot read $cluster_summary" }
    if {![regexp -line {^pe_cluster\s+clk\s+\S+\s+(\S+)\s+(\S+)} [read [open $cluster_summary]] -> inner_min inner_max]} {
        fail "cluster latency not found in $cluster_summary"
    }
    foreach cluster {u_cluster0 u_cluster1 u_cluster2 u_cluster3} {
        report_arrival -digits 3 $cluster/clk > $out/${cluster}_arrival.rpt
        set arrival [read [open $out/${cluster}_arrival.rpt]]
        if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $arrival -> pin_min pin_max]} {
            fail "no clock arrival at $cluster/clk"
        }
        set earliest [expr {$pin_min + $inner_min}]
        set latest [expr {$pin_max + $inner_max}]
        puts $summary [format "%-24s %-8s %7s %8.3f %8.3f %8.3f %11s %10s" "$cluster registers" clk - \
            $earliest $latest [expr {$latest - $earliest}] - -]
    }
}
close $summary
puts [read [open $out/$level.summary]]
