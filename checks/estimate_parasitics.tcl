# Parasitics of a placed level, estimated from placement, until it is routed
# The constraints are left out: under their case analysis the estimate skips
# the test nets, which the flat run must see annotated.
source flow/common.tcl
read_db $build/place_detail.odb
source $platform/setRC.tcl
if {$level eq "read_until_filter"} {
    set_wire_rc -signal -layers {met3 met4}
}
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "estimated parasitics written to $::env(SPEF)"
