# PE cluster global placement, scan stitching by place, scan enable tree
source flow/common.tcl
source flow/scan.tcl
load_stage scan_swap
set_level_layers

# First placement
global_placement -timing_driven -density 0.60

# Scan chains
# Four chains of equal length in bands from south to north, each running
# west to east in strips, from scan_in on the west edge to scan_out on the
# east edge. All flops are on clk, so no chain needs a lockup latch.
set block [ord::get_db_block]
set chain_count 4
set flops [lsort -integer -index 1 [scan_flops_by_place]]
set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    stitch_chain $input "scan_out\[$chain\]" [serpentine $members 9]
    puts "chain $chain: [llength $members] flops"
}

# Stage checks, once every scan input is driven
check_stage_inputs {}

# Placement with the chains
# The timing-driven passes also build the scan_en buffer tree, which the
# detailed placement stage reports.
global_placement -timing_driven -density 0.60 -incremental

save_stage place_global
