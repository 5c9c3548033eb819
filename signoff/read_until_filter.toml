# Top level at its peak workload, the testbench's sustained run
# Each cluster is given the power of its own peak run by name, since the
# command gives a hardened block none when no run of its own has judged its
# GDS.
include = "signoff/read_until_filter_common.toml"

[vars]
design = "design.json"
layout = "build/flow/read_until_filter"

[power]
macro_mw.pe_cluster = 28.179

# Not above release 1.1's peak (runs/2026-12-21-power-baseline.rst)
[[goal]]
figure = "power_mw"
max = 184.96
