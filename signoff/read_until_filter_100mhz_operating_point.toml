# Top level at the operating point: six chunks 26,000 cycles apart, with each
# cluster at the power of its own operating-point run
include = "signoff/read_until_filter_common.toml"
name = "read_until_filter_100mhz_operating_point"

[vars]
design = "design.json"
layout = "build/flow/read_until_filter"

# Power is taken over release 2.1's window in cycles, five whole chunk periods
# from the first result to the sixth, so neither the reference load before
# them nor the testbench's two last-tile reads after them count. The load
# takes 13,187 more cycles over the 50 ns configuration clock at 100 MHz, so
# the window starts that many cycles later. The chunks stay 26,000 cycles
# apart, about 3,850 decisions a second at 100 MHz, above the specification's
# rate, so the figure errs high.
[power]
workload = "+test=workload +cases=tests/cases/operating_point"
from_ns = 1437890
to_ns = 2737650
macro_mw.pe_cluster = 24.158

# Energy per cycle at most 5% above release 2.1's: 120.80 mW x 100 / 82.5 x 1.05
[[goal]]
figure = "power_mw"
max = 153.74
