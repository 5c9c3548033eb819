# PE cluster at the operating point: the ports of u_cluster0 around a wait of
# the engine, with the busy share of the top's operating-point run
include = "signoff/pe_cluster_common.toml"
name = "pe_cluster_100mhz_operating_point"

[power]
workload = "+test=case +case=cluster_operating_point"
from_ns = 6172
to_ns = 47104

# Energy per cycle at most 5% above release 2.1's: 20.778 mW x 100 / 82.5 x 1.05
[[goal]]
figure = "power_mw"
max = 26.44
