# PE cluster at its peak workload: the ports of u_cluster0 while the top's
# sustained workload runs tiles back to back
include = "signoff/pe_cluster_common.toml"

# Power is taken over the window's 4,095 stimulus cycles, after the bank load
# that the testbench makes first: release 2.1's window scaled by 10 / 12.12.
[power]
workload = "+test=case +case=cluster_workload"
from_ns = 6172
to_ns = 47104

# Energy per cycle at most 5% above release 2.1's: 28.179 mW x 100 / 82.5 x 1.05
[[goal]]
figure = "power_mw"
max = 35.86
