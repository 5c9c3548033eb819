# Top level at the operating point: six chunks 26,000 cycles apart, with each
# cluster at the power of its own operating-point run
include = "signoff/read_until_filter_common.toml"
name = "read_until_filter_operating_point"

[vars]
design = "design.json"
layout = "build/flow/read_until_filter"

# Power is taken over five whole chunk periods, from the first result to the
# sixth, so neither the reference load before them nor the testbench's two
# last-tile reads after them count.
[power]
workload = "+test=workload +cases=tests/cases/operating_point"
from_ns = 1582900
to_ns = 3158200
macro_mw.pe_cluster = 20.778

# At most 85% of release 1.1 at the same point, 175.64 mW
# (runs/2026-12-21-power-baseline.rst)
[[goal]]
figure = "power_mw"
max = 149.29
