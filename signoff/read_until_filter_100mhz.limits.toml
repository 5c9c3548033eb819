# Texoma-RUF top level, 100 MHz speed grade: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 26000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# The other two ends of the operating range, -40 C to 100 C
[[corner]]
name = "ss_n40C_1v60"
role = "slow"

[[corner]]
name = "ff_100C_1v95"
role = "fast"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
macro_mw.readout_macro = 4.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# Raw-sample pass-through, half the period each side as at 82.5 MHz
[[timing.port]]
name = "raw_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "raw_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

# Result to the host link, 40% of the period as at 82.5 MHz
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Register port
[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Any other port, and drivers and loads
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Throughput: one 256-event chunk against the full reference
[[goal]]
figure = "bench_chunk_cycles"
max = 26000

# Outline of the 82.5 MHz grade, kept so the faster grade drops into the
# same place on the chip: 3,000 x 1,890 um
[[goal]]
figure = "die_area_um2"
min = 5670000
max = 5670000
