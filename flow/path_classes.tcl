# Worst slack, total negative slack and failing endpoints of a stage, by path
# class, at the slow corner (setup, recovery) and the fast one (hold)
source flow/common.tcl
set stage $::env(STAGE)
if {$stage ni {floorplan pdn scan_swap place_global place_detail}} {
    set ::clock_tree_built 1
}
load_stage $stage
estimate_parasitics -placement

# Classes, first match wins
# Each entry is a name and a list of endpoint patterns. Recovery and removal
# checks form one class of their own, whatever the endpoint.
if {$level eq "pe_cluster"} {
    set classes {
        {"PE cost update"        {*u_pe.out_cost* *u_pe.diagonal*}}
        {"PE running best"       {*u_pe.out_best* *u_pe.best_*}}
        {"PE event and level"    {*u_pe.*}}
        {"loader and bank"       {*u_loader.* u_reference_bank.*}}
        {"chain and ref ports"   {chain_out_* ref_out_* scan_out*}}
    }
} else {
    set classes {
        {"control and slot state" {u_control.* u_capture.u_slot_table.*}}
        {"normalizer"            {u_capture.u_normalizer.*}}
        {"spill capture"         {u_tile_control.u_spill.*}}
        {"tile control"          {u_tile_control.*}}
        {"event capture and stores" {u_capture.*}}
        {"decision and result"   {u_decision.* u_result_queue.* result_*}}
        {"register port"         {u_config_port.* cfg_*}}
        {"raw bus"               {u_raw* raw_out*}}
        {"readout macro pins"    {u_readout/*}}
        {"cluster pins"          {u_cluster*}}
    }
}

proc class_of {pin role} {
    if {[string match "recovery*" $role] || [string match "removal*" $role]} { return "reset recovery and removal" }
    foreach class $::classes {
        lassign $class name patterns
        foreach pattern $patterns {
            if {[string match $pattern $pin]} { return $name }
        }
    }
    return "other"
}

set report [open $build/$stage.classes.rpt w]
puts $report [format "# %s %s: endpoints by class, slack in ns" $level $stage]
puts $report [format "%-28s %-6s %9s %10s %8s %8s  %s" class check WNS TNS failing timed "worst endpoint"]
foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts "FAIL no timing paths for $check"
        exit 1
    }
    set table [dict create]
    foreach end $ends {
        set pin [get_full_name [[$end vertex] pin]]
        set slack [expr {[$end slack] * 1e9}]
        set class [class_of $pin [$end check_role]]
        if {![dict exists $table $class]} {
            dict set table $class [list $slack 0.0 0 0 $pin]
        }
        lassign [dict get $table $class] worst total failing count worst_pin
        if {$slack < $worst} { set worst $slack; set worst_pin $pin }
        if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
        incr count
        dict set table $class [list $worst $total $failing $count $worst_pin]
    }
    foreach class [lsort [dict keys $table]] {
        lassign [dict get $table $class] worst total failing count worst_pin
        puts $report [format "%-28s %-6s %9.3f %10.3f %8d %8d  %s" $class $check $worst $total $failing $count $worst_pin]
    }
}

# Crossings between the two clocks, bounded by one clk period
if {[llength [all_clocks]] > 1} {
    foreach {from to} {clk cfg_clk cfg_clk clk} {
        set ends [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts "FAIL no crossing paths from $from to $to"
            exit 1
        }
        set worst 1e9
        set worst_pin ""
        set failing 0
        foreach end $ends {
            set slack [expr {[$end slack] * 1e9}]
            if {$slack < $worst} { set worst $slack; set worst_pin [get_full_name [[$end vertex] pin]] }
            if {$slack < 0} { incr failing }
        }
        puts $report [format "%-28s %-6s %9.3f %10s %8d %8d  %s" "crossing $from to $to" setup $worst "" $failing [llength $ends] $worst_pin]
    }
}
close $report
puts [exec cat $build/$stage.classes.rpt]
