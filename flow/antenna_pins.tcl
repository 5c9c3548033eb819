# Antenna check of a written DEF in OpenROAD
# The router's own check passes an SRAM input when a diode sits anywhere on
# its net, while the rule counts only what is joined below the layer, so
# this check stands in for it after the last reroute.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
puts "antenna violations: [check_antennas -report_file $::env(REPORT)]"
