# Test change on release 3.0's spare cells: STATUS.eject_seen and ID version 0x04
#
# Read by flow/read_until_filter_eco/spares.tcl. A gate line names the gate,
# the cell type that it takes from the spares (inv matches inv_1, inv_2 and
# inv_4), its pins and, where the nearest spare won't do, a spare group. A
# pin is given a net of the routed top or a new net, whose name starts with
# eco_. A move line takes one pin of a routed cell off its net and puts it on
# another. The flop line gives only the flop's data pins: its clock leaf,
# reset, scan enable and place in a scan chain are chosen by query, beside
# the registers that the domain line names.
#
# Nets of the routed top, as read from their cones in its netlist. The
# equivalence of the ECO netlist with the patched RTL (make equivalence-eco)
# proves these readings along with the rest:
#   _01697_      inverse of read value bit 5 at REF_LENGTH and THRESHOLD
#   net2494      a read access is performed, the load enable of read bits 8 and 9
#   net2576      inverse of read value bit 10 at THRESHOLD and REF_LENGTH
#   _01763_      not (read access performed and address is ID)
#   net3611      access address is STATUS (0x0002)
#   net3081      a write access is performed in this cycle
#   net6129      inverse of access_write_data[5], buffered
#   _01787_      inverse of result_write, beside the decision
#   spare_04_low tie-low net of the spare group beside the read multiplexer
# Every net that gains or loses a pin is routed again on met1 to met3, so
# none may have wire on met4 or met5. That rules out result_write, the
# buffered "address is ID" (net6610, which carries ID's term of bit 9), the
# buffered read values of bits 8 and 9 (net5525, net2611) and net2541, so
# the mapping takes the nets one cell away. A read value counts only in a
# read access, so _01763_ serves as "address is not ID".

# read value of STATUS bit 5: eject_seen when the address is STATUS
# It is 0 at STATUS before the change, so an OR with the flag gives the new
# one. Bit 5's terms meet in the nand3 _06883_ as active-low inputs, and its
# output _01700_ and the buffered term at its C (net2537) have wire on met4.
# The flag therefore goes in at its A, ANDed in its inverse with _01697_.
gate status_term5   inv    {A _01697_ Y eco_read_term5}
gate status_bit5    a21oi  {A1 net3611 A2 eco_eject_seen_drive B1 eco_read_term5 Y eco_status_term5_n}
move _06883_/A eco_status_term5_n

# read value of ID bits 8 to 10: version 0x04
# Bits 8 and 9 load their read value only in a read access away from ID, so
# both read 0 there. One AND serves the two, made by the multiplexer with
# its 0 side on the tie net. An AND on bit 8's own read value left its nand4
# driving 140 um, past the slew limit. Bit 10's term at net2576 is ANDed
# with "address is not ID", which sets the bit through the a31oi's inverted
# output, and a nor2 with its inputs joined serves as an inverter.
gate id_read_enable mux2   {A0 spare_04_low A1 net2494 S _01763_ X eco_id_read_enable}
move _06900_/A2 eco_id_read_enable
move _06906_/A1 eco_id_read_enable
gate id_bit10       nand2  {A net2576 B _01763_ Y eco_id_bit10}
gate id_bit10_n     nor2   {A eco_id_bit10 B eco_id_bit10 Y eco_id_bit10_n}
move _06911_/A2 eco_id_bit10_n

# eject_seen: set by an eject result entering the queue, cleared by a W1C of bit 5
# Group 04 lies under the routed top's busiest met1 wiring, which stays in
# place, and with every gate of this change there the router could not reach
# all their pins (two met1 shorts left, "more nets than tracks"). The clear is
# decoded there, beside the register port's nets, and the flag takes group
# 10, in a clear window beside the decision where the result word is. Spare
# buffers drive the 300 um between the two groups, and result_write comes
# from its strong inverse beside the decision, since its buffered copy is a
# buf_1 that would miss the slew limit over the 180 um to group 10.
# access_write_data[5] and its copy _01894_ have wire on met4, but its
# inverted copies net1251 and net6129 stay on met1 and met2, so the clear
# takes net6129 through a spare inverter. Bit 4, the first free bit,
# has no copy below met4 on this top.
gate eject_bit5     inv    {A net6129 Y eco_write_data5} 04
gate eject_clear    nand3  {A net3081 B net3611 C eco_write_data5 Y eco_eject_clear_n} 04
gate eject_clear_drive buf {A eco_eject_clear_n X eco_eject_clear_drive} 04
gate eject_result   inv    {A _01787_ Y eco_result_write} 10
gate eject_next     a22oi  {A1 eco_result_write A2 u_decision.result_word[42] B1 eco_eject_seen B2 eco_eject_clear_drive Y eco_eject_next_n} 10
gate eject_data     inv    {A eco_eject_next_n Y eco_eject_next} 10
flop eject_seen     sdfrtp {D eco_eject_next Q eco_eject_seen} 10
gate eject_drive    buf    {A eco_eject_seen X eco_eject_seen_drive} 10

# the flop joins the decision's clock, reset, scan enable and scan chain
domain u_decision.*
