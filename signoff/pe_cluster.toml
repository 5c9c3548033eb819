include = "signoff/pe_cluster.limits.toml"
design = "designs/pe_cluster.json"

[files]
synth = "build/flow/pe_cluster/synth.v"
def = "build/flow/pe_cluster/final.def"
gds = "build/flow/pe_cluster/final.gds"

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
# A chain hop gets 3.5 ns inside each cluster and 4.76 ns at the top, so every
# cluster port sees 12.12 - 3.5 - 0.36 = 8.26 ns outside it in func.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 8.26]
output_ns = [0.0, 8.26]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
