# Release 2.1 on release 2.0's spare cells: STATUS.flat_seen and ID version 0x03
#
# Read by flow/read_until_filter_eco/spares.tcl. A gate line names the gate,
# the cell type that it takes from the spares (inv matches inv_1, inv_2 and
# inv_4), and its pins. A pin is given a net of release 2.0's routed top or a
# new net, whose name starts with eco_. A move line takes one pin of a
# release cell off its net and puts it on a new one. The flop line gives only
# the flop's data pins: its clock leaf, reset, scan enable and place in a scan
# chain are chosen by query, beside the registers that the domain line names.
#
# Release nets used, as read from their cones in release 2.0's netlist. The
# equivalence of the ECO netlist with the patched RTL (make equivalence-eco)
# proves these readings along with the rest:
#   net6180    inverse of STATUS bit 3's read value, ahead of rebuffer2618
#   net4399    inverse of bit 8's read value, at the read register's o21ai
#   _01470_    access address is STATUS (0x0002)
#   net2401    access address is not ID (0x0000)
#   net3704    no write access is performed in this cycle
#   _01469_    access address is not STATUS
# The read value of bit 3 is 0 at STATUS in release 2.0, and that of bit 8 is
# 0 at ID, so an OR at the read register's o21ai input gives the new values.

# read value of STATUS bit 3: flat_seen when the address is STATUS
# The read multiplexer lies about 100 um north of the nearest spare group,
# too far for the a21oi_1 alone, so a spare buffer drives the way back.
gate status_value3  inv    {A net6180 Y eco_status_value3}
gate status_bit3    a21oi  {A1 _01470_ A2 eco_flat_seen B1 eco_status_value3 Y eco_status_bit3_n}
gate status_drive   buf    {A eco_status_bit3_n X eco_status_bit3_drive}
move rebuffer2618/A eco_status_bit3_drive

# read value of ID bit 8: version 0x03
# No spare and gate is left, so the multiplexer makes one: with its select
# on one input and its 0 side on the same, it passes the other input only
# while the first is 1.
gate id_bit8        mux2   {A0 net4399 S net4399 A1 net2401 X eco_id_bit8_n}
move _06379_/A1 eco_id_bit8_n

# flat_seen: set by a flat result entering the queue, cleared by a W1C of bit 3
gate write_status   nor2   {A net3704 B _01469_ Y eco_write_status}
gate flat_clear     nand2  {A eco_write_status B u_config_port.access_write_data[3] Y eco_flat_clear_n}
gate flat_next      a22oi  {A1 eco_flat_seen A2 eco_flat_clear_n B1 u_decision.result_write B2 u_decision.result_word[44] Y eco_flat_next_n}
gate flat_data      inv    {A eco_flat_next_n Y eco_flat_next}
flop flat_seen      sdfrtp {D eco_flat_next Q eco_flat_seen}

# the flop joins the sticky status registers' clock, reset and scan enable
domain u_control.core_reset_flag* u_control.ref_error* u_control.read_data* u_control.ack_level*
