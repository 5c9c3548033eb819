# Readout macro pins against its model: setup and hold at one corner, flat
source checks/load_flat.tcl

# Worst paths of each side, for reading
report_checks -path_delay max -to [get_pins u_readout/eject_*] -group_path_count 4 -digits 3 > $out/macro_${corner}.rpt
report_checks -path_delay min -to [get_pins u_readout/eject_*] -group_path_count 4 -digits 3 >> $out/macro_${corner}.rpt
report_checks -path_delay max -through [get_pins u_readout/event_*] -group_path_count 4 -digits 3 >> $out/macro_${corner}.rpt
report_checks -path_delay min -through [get_pins u_readout/event_*] -group_path_count 4 -digits 3 >> $out/macro_${corner}.rpt

# One row a digital pin
set failures {}
set rows {}
foreach object [get_pins {u_readout/eject_* u_readout/event_*}] {
    set pin [get_full_name $object]
    set row [list [string range $pin 10 end]]
    set through [expr {[get_property $object direction] eq "input" ? "-to" : "-through"}]
    foreach delay {max min} {
        report_checks -path_delay $delay $through $object -digits 3 > $out/pin.rpt
        set report [read [open $out/pin.rpt]]
        if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $report -> slack]} {
            lappend failures "$pin: no [dict get {max setup min hold} $delay] path"
            lappend row missing
            continue
        }
        if {$slack < 0} { lappend failures "$pin: [dict get {max setup min hold} $delay] slack $slack ns" }
        lappend row $slack
    }
    lappend rows $row
}
if {[llength $rows] != 33} { lappend failures "[llength $rows] digital pins on u_readout, not 33" }

puts "readout macro at $corner, slack in ns"
puts [format "  %-18s %8s %8s" pin setup hold]
foreach row [lsort -dictionary -index 0 $rows] {
    puts [format "  %-18s %8s %8s" {*}$row]
}
foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures]} { exit 1 }
puts "macro interface $corner: pass"
