# PE cluster scan flop swap
source flow/common.tcl
source flow/scan.tcl
load_stage pdn

set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set swapped [swap_scan_flops $enable_net]
puts "scan flops: $swapped"
puts [format "utilization: %.1f%%" [expr {100.0 * [scan_cell_area] / [free_core_area 20.0]}]]

save_stage scan_swap
