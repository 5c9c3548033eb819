include = "signoff/read_until_filter.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/read_until_filter/synth.v"
def = "build/flow/read_until_filter/final.def"
gds = "build/flow/read_until_filter/final.gds"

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
lib = { slow = "build/flow/pe_cluster/pe_cluster_ss_100C_1v60.lib", typical = "build/flow/pe_cluster/pe_cluster_tt_025C_1v80.lib", fast = "build/flow/pe_cluster/pe_cluster_ff_n40C_1v95.lib" }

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
lib = { slow = "macro/readout_macro_ss_100C_1v60.lib", typical = "macro/readout_macro_tt_025C_1v80.lib", fast = "macro/readout_macro_ff_n40C_1v95.lib" }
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
reason = "held by the host from request to acknowledge; the core reads them only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_control.read_data"]
to = ["u_config_port.cfg_rdata"]
reason = "held by the core while its acknowledge level is high; cfg_rdata loads only when the synchronized acknowledge rises"
