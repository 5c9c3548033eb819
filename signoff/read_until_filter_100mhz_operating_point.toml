# Top level at the operating point: five chunks 26,000 cycles apart, with each
# cluster at the power of its own operating-point run
include = "signoff/read_until_filter_common.toml"
name = "read_until_filter_100mhz_operating_point"

[vars]
design = "design.json"
layout = "build/flow/read_until_filter"

# The case is release 2.1's with five chunks in place of six, since the
# reference load over the 50 ns configuration clock takes 13,187 more cycles
# at 100 MHz and six chunks no longer fit the test's 300,000 cycles. Power is
# taken over four whole chunk periods from the first result, which starts
# 13,187 cycles later than release 2.1's window did, so neither the reference
# load before them nor the testbench's two last-tile reads after them count.
# The chunks stay 26,000 cycles apart, about 3,850 decisions a second at
# 100 MHz, above the specification's rate, so the figure errs high.
[power]
workload = "+test=workload +cases=tests/cases/operating_point_100mhz"
from_ns = 1437890
to_ns = 2477890
macro_mw.pe_cluster = 24.264

# Energy per cycle at most 5% above release 2.1's: 120.80 mW x 100 / 82.5 x 1.05
[[goal]]
figure = "power_mw"
max = 153.74
