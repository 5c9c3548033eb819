# Top level: set-up shared by the peak and operating-point configurations.
# Each names its design description and layout folder in [vars].
include = "signoff/read_until_filter_100mhz.limits.toml"
design = "$design"
patience = 3

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes
# One SDC serves both; it reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/read_until_filter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/read_until_filter.sdc"]

# PE cluster, hardened
[[macro]]
name = "pe_cluster"
lef = "build/flow/pe_cluster/pe_cluster.lef"
gds = "build/flow/pe_cluster/final.gds"
# One timing view a corner, each written in a session of that corner alone
lib = { ss_100C_1v60 = "build/flow/pe_cluster/pe_cluster_ss_100C_1v60.lib", tt_025C_1v80 = "build/flow/pe_cluster/pe_cluster_tt_025C_1v80.lib", ff_n40C_1v95 = "build/flow/pe_cluster/pe_cluster_ff_n40C_1v95.lib", ss_n40C_1v60 = "build/flow/pe_cluster/pe_cluster_ss_n40C_1v60.lib", ff_100C_1v95 = "build/flow/pe_cluster/pe_cluster_ff_100C_1v95.lib" }

# SRAMs
# Copies of the kit's LEFs with gate areas on the inputs, for antenna repair.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_capture.u_event_store.u_event_store0.u_sram/addr0*", "u_capture.u_event_store.u_event_store0.u_sram/addr1*", "u_capture.u_event_store.u_event_store0.u_sram/wmask0*", "u_capture.u_event_store.u_event_store0.u_sram/din0*", "u_capture.u_event_store.u_event_store0.u_sram/csb*", "u_capture.u_event_store.u_event_store0.u_sram/web0", "u_capture.u_event_store.u_event_store1.u_sram/addr0*", "u_capture.u_event_store.u_event_store1.u_sram/addr1*", "u_capture.u_event_store.u_event_store1.u_sram/wmask0*", "u_capture.u_event_store.u_event_store1.u_sram/din0*", "u_capture.u_event_store.u_event_store1.u_sram/csb*", "u_capture.u_event_store.u_event_store1.u_sram/web0", "u_tile_control.u_spill.u_sram/addr0*", "u_tile_control.u_spill.u_sram/addr1*", "u_tile_control.u_spill.u_sram/wmask0*", "u_tile_control.u_spill.u_sram/din0*", "u_tile_control.u_spill.u_sram/csb*", "u_tile_control.u_spill.u_sram/web0"]
reason = "the kit's typical view sets 0.04 ns on these pins, which no sky130_fd_sc_hd cell meets; they are held to the SDC's max_transition"

# Readout macro, a black box with views written from its figures
[[macro]]
name = "readout_macro"
lef = "macro/readout_macro.lef"
lib = { ss_100C_1v60 = "macro/readout_macro_ss_100C_1v60.lib", tt_025C_1v80 = "macro/readout_macro_tt_025C_1v80.lib", ff_n40C_1v95 = "macro/readout_macro_ff_n40C_1v95.lib", ss_n40C_1v60 = "macro/readout_macro_ss_n40C_1v60.lib", ff_100C_1v95 = "macro/readout_macro_ff_100C_1v95.lib" }
model = ["tb/readout_stimulus_pkg.sv", "tb/readout_macro_model.sv"]

[[timing.analog_port]]
name = ["analog_vref", "analog_ibias", "analog_monitor"]
reason = "analog pins of the readout macro, wired straight to the ports with no digital logic"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings between cfg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_port.request", "u_control.ack_level"]
reason = "request and acknowledge levels of the four-phase register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_port.access_address", "u_config_port.access_write", "u_config_port.access_write_data"]
reason = "written by the front end only when it forwards a request, once the core's acknowledge level has been seen low two cfg_clk edges after the last request dropped; the core reads them only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_control.read_data"]
to = ["u_config_port.cfg_rdata"]
reason = "loaded by the core only when it performs a read, with no reset; cfg_rdata loads one cfg_clk edge after the front end drops its request, by when a read that a core reset made the core repeat has settled for the 10 ns of the crossing's bound (make check-read-crossing checks it on RTL)"

# Static IR drop
# The chip grid joins this block only at its met5 strap ends on the west and
# east edges, so the drop is taken from those ends rather than over the whole
# length of each strap pin. The workload and the clusters' power are set by
# the configuration that includes this one.
# Written by flow/power_sources.tcl: met5 strap ends on the west and east edges
[power]
sources.VDD = [
    ["met5", 2.500, 25.440],
    ["met5", 2997.500, 25.440],
    ["met5", 2.500, 85.440],
    ["met5", 2997.500, 85.440],
    ["met5", 2.500, 145.440],
    ["met5", 2997.500, 145.440],
    ["met5", 2.500, 480.000],
    ["met5", 2997.500, 480.000],
    ["met5", 2.500, 540.000],
    ["met5", 2997.500, 540.000],
    ["met5", 2.500, 600.000],
    ["met5", 2997.500, 600.000],
    ["met5", 2.500, 660.000],
    ["met5", 2997.500, 660.000],
    ["met5", 2.500, 720.000],
    ["met5", 2997.500, 720.000],
    ["met5", 2.500, 780.000],
    ["met5", 2997.500, 780.000],
    ["met5", 2.500, 840.000],
    ["met5", 2997.500, 840.000],
    ["met5", 2.500, 900.000],
    ["met5", 2997.500, 900.000],
    ["met5", 2.500, 960.000],
    ["met5", 2997.500, 960.000],
    ["met5", 2.500, 1020.000],
    ["met5", 2997.500, 1020.000],
    ["met5", 2.500, 1080.000],
    ["met5", 2997.500, 1080.000],
    ["met5", 2.500, 1140.000],
    ["met5", 2997.500, 1140.000],
    ["met5", 2.500, 1200.000],
    ["met5", 2997.500, 1200.000],
    ["met5", 2.500, 1260.000],
    ["met5", 2997.500, 1260.000],
    ["met5", 2.500, 1320.000],
    ["met5", 2997.500, 1320.000],
    ["met5", 2.500, 1380.000],
    ["met5", 2997.500, 1380.000],
    ["met5", 2.500, 1440.000],
    ["met5", 2997.500, 1440.000],
    ["met5", 2.500, 1500.000],
    ["met5", 2997.500, 1500.000],
    ["met5", 2.500, 1560.000],
    ["met5", 2997.500, 1560.000],
    ["met5", 2.500, 1620.000],
    ["met5", 2997.500, 1620.000],
    ["met5", 2.500, 1680.000],
    ["met5", 2997.500, 1680.000],
    ["met5", 2.500, 1740.000],
    ["met5", 2997.500, 1740.000],
]
sources.VSS = [
    ["met5", 2.500, 35.440],
    ["met5", 2997.500, 35.440],
    ["met5", 2.500, 95.440],
    ["met5", 2997.500, 95.440],
    ["met5", 2.500, 155.440],
    ["met5", 2997.500, 155.440],
    ["met5", 2.500, 490.000],
    ["met5", 2997.500, 490.000],
    ["met5", 2.500, 550.000],
    ["met5", 2997.500, 550.000],
    ["met5", 2.500, 610.000],
    ["met5", 2997.500, 610.000],
    ["met5", 2.500, 670.000],
    ["met5", 2997.500, 670.000],
    ["met5", 2.500, 730.000],
    ["met5", 2997.500, 730.000],
    ["met5", 2.500, 790.000],
    ["met5", 2997.500, 790.000],
    ["met5", 2.500, 850.000],
    ["met5", 2997.500, 850.000],
    ["met5", 2.500, 910.000],
    ["met5", 2997.500, 910.000],
    ["met5", 2.500, 970.000],
    ["met5", 2997.500, 970.000],
    ["met5", 2.500, 1030.000],
    ["met5", 2997.500, 1030.000],
    ["met5", 2.500, 1090.000],
    ["met5", 2997.500, 1090.000],
    ["met5", 2.500, 1150.000],
    ["met5", 2997.500, 1150.000],
    ["met5", 2.500, 1210.000],
    ["met5", 2997.500, 1210.000],
    ["met5", 2.500, 1270.000],
    ["met5", 2997.500, 1270.000],
    ["met5", 2.500, 1330.000],
    ["met5", 2997.500, 1330.000],
    ["met5", 2.500, 1390.000],
    ["met5", 2997.500, 1390.000],
    ["met5", 2.500, 1450.000],
    ["met5", 2997.500, 1450.000],
    ["met5", 2.500, 1510.000],
    ["met5", 2997.500, 1510.000],
    ["met5", 2.500, 1570.000],
    ["met5", 2997.500, 1570.000],
    ["met5", 2.500, 1630.000],
    ["met5", 2997.500, 1630.000],
    ["met5", 2.500, 1690.000],
    ["met5", 2997.500, 1690.000],
    ["met5", 2.500, 1750.000],
    ["met5", 2997.500, 1750.000],
]
