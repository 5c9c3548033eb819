# Place-and-route commands beyond OpenROAD's, behind plain procedures that
# the stage scripts call. Another tool takes its own commands here.

# Clock tree with a skew bound
# Without the bound the tree builder spends skew on timing, and every
# cluster port ends on a register that the top balances as one insertion.
proc bounded_clock_tree {max_skew max_sink_slew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew -max_sink_slew $max_sink_slew
}

# Open or dangling wiring after detailed routing
proc wiring_faults {} {
    return [check_wiring]
}

# Repair on extracted wires, routing the touched nets again
proc repair_on_extraction {rules bottom_layer top_layer slew_margin cap_margin hold_margin} {
    repair_routed_timing -rounds 4 -more_rounds -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Routing layers and a length bound for single nets, which both routers keep
proc keep_net_route {nets layers max_length} {
    set_net_routing -layers $layers -max_length $max_length {*}$nets
}
