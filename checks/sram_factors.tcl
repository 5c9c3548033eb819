# Standard-cell delays on the SRAM paths at one corner, flat, for the reserve factors
#
# The session at ss_100C_1v60 picks the worst setup path of every SRAM pin
# group and writes its pins and their edges to PATHS. The sessions at the
# other corners time exactly those paths again. Each row gives the cells'
# delay on the data path and on both clock paths, summed from the report.
source checks/load_flat.tcl

if {![info exists ::env(PATHS)]} { fail "PATHS is not set" }
set paths_file $::env(PATHS)
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets without parasitics: [join [lrange $unannotated 0 4] {, }]"
}

set memories {u_capture.u_event_store.u_event_store0.u_sram u_capture.u_event_store.u_event_store1.u_sram
    u_tile_control.u_spill.u_sram}
foreach cluster {u_cluster0 u_cluster1 u_cluster2 u_cluster3} {
    lappend memories $cluster/u_reference_bank.u_sram
}
set output_pins {X Y Q Q_N GCLK SUM COUT}

# Paths under measure
if {$corner eq "ss_100C_1v60"} {
    set list [open $paths_file w]
    foreach memory $memories {
        foreach group {dout0 dout1 addr0 addr1 din0 wmask0 csb0 csb1 web0} {
            set pins [get_pins -quiet $memory/${group}*]
            set through [expr {[string match dout* $group] ? "-through" : "-to"}]
            set ends [find_timing_paths $through $pins -path_delay max -group_path_count 1]
            if {![llength $ends]} continue
            set names {}
            set edges {}
            foreach point [get_property [lindex $ends 0] points] {
                lappend names [get_full_name [get_property $point pin]]
                lappend edges [$point edge]
            }
            puts $list [list $memory $group $names $edges]
        }
    }
    close $list
}
if {![file readable $paths_file]} { fail "cannot read $paths_file" }
set rows {}
foreach line [split [string trim [read [open $paths_file]]] "\n"] {
    lappend rows $line
}
# Eight timed groups on each event store and six on the spill and on each
# bank: 46 in all, since port 0's read data is unused and the spill's and the
# banks' write masks and enables are tied.
if {[llength $rows] != 46} { fail "[llength $rows] SRAM paths in $paths_file, not 46" }

# Cell arcs of one path
# Each row is one cell arc with its edge, so that an arc shared by several
# paths, such as a clock buffer, can be counted once. The report lists input
# pins too, so an output pin's increment is the cell's delay alone and the
# wire before it stands on the input pin's line. Each pin is named with its
# edge at ss_100C_1v60, because the worst path through the same pins takes
# the other edge at ss_n40C_1v60 on some paths.
set out_rows [open $out/cells_$corner.txt w]
puts $out_rows "# memory group part from_pin to_pin edge delay_ns"
foreach row $rows {
    lassign $row memory group names edges
    if {[llength $edges] != [llength $names]} { fail "$memory $group: pins without edges in $paths_file" }
    set arguments {}
    set last [expr {[llength $names] - 1}]
    for {set i 0} {$i <= $last} {incr i} {
        set pin [lindex $names $i]
        set edge [lindex $edges $i]
        set object [get_pins -quiet $pin]
        if {$object eq ""} { set object [get_ports -quiet $pin] }
        if {$object eq ""} { fail "$memory $group: no pin $pin" }
        if {$edge ni {^ v}} { fail "$memory $group: edge $edge of $pin not understood" }
        set point [expr {$i == 0 ? "from" : ($i == $last ? "to" : "through")}]
        lappend arguments -[dict get {^ rise v fall} $edge]_$point $object
    }
    report_checks -path_delay max {*}$arguments -format full_clock_expanded -fields {input_pin} -digits 4 \
        > $out/path.rpt
    set report [read [open $out/path.rpt]]
    if {![regexp -line {slack \((MET|VIOLATED)\)} $report]} { fail "$memory $group: path not found at $corner" }
    set previous ""
    set arcs 0
    foreach {- increment edge pin cell} [regexp -all -inline -line \
            {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$} $report] {
        set from $previous
        set previous $pin
        if {![string match sky130_fd_sc_hd__* $cell]} continue
        if {[lindex [split $pin /] end] ni $output_pins} continue
        if {[file dirname $from] ne [file dirname $pin]} { fail "$memory $group: arc to $pin has no input pin line" }
        set part [expr {$pin in $names ? "data" : "clock"}]
        puts $out_rows [format "%s %s %s %s %s %s %.4f" $memory $group $part $from $pin $edge $increment]
        incr arcs
    }
    if {!$arcs} { fail "$memory $group: no cell arcs read from the report at $corner" }
}
close $out_rows
puts "sram factors $corner: pass, [llength $rows] paths"
