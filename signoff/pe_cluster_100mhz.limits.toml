# PE cluster partition, 100 MHz speed grade: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 33000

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
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# Outline of the 82.5 MHz grade, kept: 1,120 x 650 um
[[goal]]
figure = "die_area_um2"
min = 728000
max = 728000
