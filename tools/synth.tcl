# Synthesis of one level: gatesyn synth.tcl TOP NETLIST SDC FILELIST MACRO_LIBS BLACKBOXES
lassign $argv top netlist sdc filelist macro_libs blackboxes

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set slow_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(SYNTH_CORNER).lib
set tech_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Cells kept out
# Every flop used must have a mux-D scan twin of the same footprint, because
# the flow swaps them by name after the floorplan. Enable flops, latches other
# than the clock gate, and the scan cells themselves stay out of synthesis.
set dont_use {
    *probe* *lpflow* *__sdf* *__sedf* *__edf* *__dl[xr]* *__dlclkp*
    *__einv* *__ebuf* *__clkdly* *__dlygate* *__dlymetal* *__buf_16 *__mux2i_*
}
read_liberty -dont_use $dont_use $slow_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef -tech $tech_lef

# Design
set files {}
foreach line [split [string trim [read [open $filelist]]] "\n"] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
set options {}
foreach box $blackboxes {
    lappend options -blackbox $box
}
# A trial size may be given for the sizing runs; the RTL default stands otherwise
if {[info exists ::env(PE_COUNT)] && $::env(PE_COUNT) ne ""} {
    lappend options -parameter PE_COUNT=$::env(PE_COUNT)
}
read_rtl -top $top {*}$options {*}$files

# Registers stay as written so that the RTL check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $top

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high
report_results
stat
write_netlist $netlist
