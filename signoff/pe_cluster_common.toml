# PE cluster: set-up shared by the peak and operating-point configurations
include = "signoff/pe_cluster_100mhz.limits.toml"
design = "designs/pe_cluster.json"

[files]
synth = "build/flow/pe_cluster/synth.v"
def = "build/flow/pe_cluster/final.def"
gds = "build/flow/pe_cluster/final.gds"

# Group clock gates
# The check of the group gates' enables reaches into the design, which the
# design's own bench must not do, so the same bench runs a second time with it.
# It counts for coverage and mutants, but not at a release, and never runs on a
# netlist.
[[extra_bench]]
top = "pe_cluster_tb"
files = ["tb/pe_cluster_tb.sv"]
defines = ["CHECK_GROUP_GATES"]
timescale = "1ns/1ps"
plusargs = [
    "+test=tiles",
    "+test=pass",
    "+test=extremes",
    "+test=ref_forward",
    "+test=reset",
    "+test=reset_sweep",
    "+test=probes",
    "+test=case +case=cluster_two_tiles",
    "+test=case +case=cluster_bubbles_pass",
    "+test=case +case=cluster_tile_levels",
    "+test=case +case=cluster_restart",
]

# Modes
# One SDC serves both; it reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/pe_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pe_cluster.sdc"]

# Reference bank
# The layout is made with a copy of the kit's LEF that carries gate areas on
# the inputs, so antenna repair protects them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_reference_bank.u_sram/addr0*", "u_reference_bank.u_sram/addr1*", "u_reference_bank.u_sram/wmask0*", "u_reference_bank.u_sram/din0*", "u_reference_bank.u_sram/csb0", "u_reference_bank.u_sram/csb1", "u_reference_bank.u_sram/web0"]
reason = "the kit's typical view sets 0.04 ns on these pins, which no sky130_fd_sc_hd cell meets; they are held to the SDC's max_transition"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in after the floorplan and stitched after global placement"

# Structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the cluster takes its reset already synchronized at the top, so no cluster logic needs the test-mode bypass; the pin stays so that every level has the same test controls"

# Port budgets
# A chain hop gets 3.5 ns inside each cluster and 2.64 ns at the top, so every
# cluster port sees 10.0 - 3.5 - 0.36 = 6.14 ns outside it in func. rst_n
# comes from the top's reset synchronizer at the mouth of the central channel
# and is given 4.5 ns outside, which leaves the cluster's reset tree 5.14 ns.
# Shift splits its 40 ns the same way, 10 ns inside each cluster, so that a
# scan hop between two clusters also fits.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.14]
output_ns = [0.0, 6.14]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 29.64]
output_ns = [0.0, 29.64]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Static IR drop
# A cluster is fed only where the top's met5 straps cross its met4 pins. The
# lower row's copies are the worst placed, since the raw bus band over their
# middle has no met5 straps.
# Written by flow/power_sources.tcl: crossings of the top's met5 straps over u_cluster3
[power]
sources.VDD = [
    ["met4", 54.080, 30.000],
    ["met4", 54.080, 90.000],
    ["met4", 54.080, 150.000],
    ["met4", 54.080, 210.000],
    ["met4", 54.080, 544.560],
    ["met4", 54.080, 604.560],
    ["met4", 138.910, 30.000],
    ["met4", 138.910, 90.000],
    ["met4", 138.910, 150.000],
    ["met4", 138.910, 210.000],
    ["met4", 138.910, 544.560],
    ["met4", 138.910, 604.560],
    ["met4", 223.740, 30.000],
    ["met4", 223.740, 90.000],
    ["met4", 223.740, 150.000],
    ["met4", 223.740, 210.000],
    ["met4", 223.740, 544.560],
    ["met4", 223.740, 604.560],
    ["met4", 308.570, 30.000],
    ["met4", 308.570, 90.000],
    ["met4", 308.570, 150.000],
    ["met4", 393.400, 30.000],
    ["met4", 393.400, 90.000],
    ["met4", 393.400, 150.000],
    ["met4", 478.230, 30.000],
    ["met4", 478.230, 90.000],
    ["met4", 478.230, 150.000],
    ["met4", 563.060, 30.000],
    ["met4", 563.060, 90.000],
    ["met4", 563.060, 150.000],
    ["met4", 647.890, 30.000],
    ["met4", 647.890, 90.000],
    ["met4", 647.890, 150.000],
    ["met4", 732.720, 30.000],
    ["met4", 732.720, 90.000],
    ["met4", 732.720, 150.000],
    ["met4", 817.550, 30.000],
    ["met4", 817.550, 90.000],
    ["met4", 817.550, 150.000],
    ["met4", 895.580, 30.000],
    ["met4", 895.580, 90.000],
    ["met4", 895.580, 150.000],
    ["met4", 895.580, 210.000],
    ["met4", 895.580, 544.560],
    ["met4", 895.580, 604.560],
    ["met4", 902.380, 30.000],
    ["met4", 902.380, 90.000],
    ["met4", 902.380, 150.000],
    ["met4", 902.380, 210.000],
    ["met4", 902.380, 544.560],
    ["met4", 902.380, 604.560],
    ["met4", 987.210, 30.000],
    ["met4", 987.210, 90.000],
    ["met4", 987.210, 150.000],
    ["met4", 987.210, 210.000],
    ["met4", 987.210, 544.560],
    ["met4", 987.210, 604.560],
    ["met4", 1072.040, 30.000],
    ["met4", 1072.040, 90.000],
    ["met4", 1072.040, 150.000],
    ["met4", 1072.040, 210.000],
    ["met4", 1072.040, 544.560],
    ["met4", 1072.040, 604.560],
]
sources.VSS = [
    ["met4", 50.680, 20.000],
    ["met4", 50.680, 80.000],
    ["met4", 50.680, 140.000],
    ["met4", 50.680, 200.000],
    ["met4", 50.680, 534.560],
    ["met4", 50.680, 594.560],
    ["met4", 135.510, 20.000],
    ["met4", 135.510, 80.000],
    ["met4", 135.510, 140.000],
    ["met4", 135.510, 200.000],
    ["met4", 135.510, 534.560],
    ["met4", 135.510, 594.560],
    ["met4", 220.340, 20.000],
    ["met4", 220.340, 80.000],
    ["met4", 220.340, 140.000],
    ["met4", 220.340, 200.000],
    ["met4", 220.340, 534.560],
    ["met4", 220.340, 594.560],
    ["met4", 305.170, 20.000],
    ["met4", 305.170, 80.000],
    ["met4", 305.170, 140.000],
    ["met4", 305.170, 200.000],
    ["met4", 390.000, 20.000],
    ["met4", 390.000, 80.000],
    ["met4", 390.000, 140.000],
    ["met4", 390.000, 200.000],
    ["met4", 474.830, 20.000],
    ["met4", 474.830, 80.000],
    ["met4", 474.830, 140.000],
    ["met4", 474.830, 200.000],
    ["met4", 559.660, 20.000],
    ["met4", 559.660, 80.000],
    ["met4", 559.660, 140.000],
    ["met4", 559.660, 200.000],
    ["met4", 644.490, 20.000],
    ["met4", 644.490, 80.000],
    ["met4", 644.490, 140.000],
    ["met4", 644.490, 200.000],
    ["met4", 729.320, 20.000],
    ["met4", 729.320, 80.000],
    ["met4", 729.320, 140.000],
    ["met4", 729.320, 200.000],
    ["met4", 814.150, 20.000],
    ["met4", 814.150, 80.000],
    ["met4", 814.150, 140.000],
    ["met4", 814.150, 200.000],
    ["met4", 898.980, 20.000],
    ["met4", 898.980, 80.000],
    ["met4", 898.980, 140.000],
    ["met4", 898.980, 200.000],
    ["met4", 898.980, 534.560],
    ["met4", 898.980, 594.560],
    ["met4", 983.810, 20.000],
    ["met4", 983.810, 80.000],
    ["met4", 983.810, 140.000],
    ["met4", 983.810, 200.000],
    ["met4", 983.810, 534.560],
    ["met4", 983.810, 594.560],
    ["met4", 1068.640, 20.000],
    ["met4", 1068.640, 80.000],
    ["met4", 1068.640, 140.000],
    ["met4", 1068.640, 200.000],
    ["met4", 1068.640, 534.560],
    ["met4", 1068.640, 594.560],
]
