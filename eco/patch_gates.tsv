# Gate-level difference of metal revision 1, in the nets of release 2.1's final netlist
# Nets of release 2.1: _044419_ write_access; _030203_ request_address == 0x18;
# _047643_ request_address == 0x00; _047655_ read_value[8]; net3682 and
# net3681 buffered copies of lane 1's segment_lost and segment_discarded.
# Each was identified by its function, and the equivalence checks prove the
# result. Lane 1's segment_lost XOR segment_discarded exists too (_006653_),
# but its xor2_1 starts the count's carry chain, and a branch to a spare
# cluster slowed it by 0.8 ns (run signoff-13r), so the fix forms its own.
# Columns: gate, spare kind, pin=net pairs. A net that starts with fix_ is new.
# A gate of kind andnot is the fix's AND of its input A with the inverted
# clear; the mapping gives it to and2_1 (with fix_clear_n), mux2_1 (with
# fix_clear and the low tie), or nand2_1 or a21oi_1 with an inv_2. The plan
# takes the gates in this order, so the gates on the loss flags, which lie on
# the count's carry chain, come first and get the nearest spares. The andnot
# bits follow in the order of release 2.1's setup slack at their D pins (slow
# corner, least first; runs/metal_fix.rst, "Slack by bit"), with bit 10 moved
# up behind 12 and 11 because its old driver also feeds their carry logic, so
# that the bits with the least slack get the nearest spares and one-cell forms.
gate	kind	pins
pair1_sum	xor2_1	A=net3682 B=net3681 X=fix_pair1_sum
pair1_carry_n	nand2_1	A=net3682 B=net3681 Y=fix_pair1_carry_n
pair0_carry_n	nand2_1	A=u_lane\[0\].u_unit.u_fifo.segment_lost B=u_lane\[0\].u_unit.u_fifo.segment_discarded Y=fix_pair0_carry_n
pair0_sum	xor2_1	A=u_lane\[0\].u_unit.u_fifo.segment_lost B=u_lane\[0\].u_unit.u_fifo.segment_discarded X=fix_pair0_sum
clear_n	nand2_1	A=_044419_ B=_030203_ Y=fix_clear_n
clear	inv_2	A=fix_clear_n Y=fix_clear
events_0	xor2_1	A=fix_pair0_sum B=fix_pair1_sum X=fix_events_0
events_2	nor2_1	A=fix_pair0_carry_n B=fix_pair1_carry_n Y=fix_events_2
carry_xnor	xnor2_1	A=fix_pair0_carry_n B=fix_pair1_carry_n Y=fix_carry_xnor
sum_carry_n	nand2_1	A=fix_pair0_sum B=fix_pair1_sum Y=fix_sum_carry_n
events_1	nand2_1	A=fix_carry_xnor B=fix_sum_carry_n Y=fix_events_1
lost_0	mux2_1	A0=@D:u_register_block.lost_count_q\[0\]$_DFF_PP0_ A1=fix_events_0 S=fix_clear X=@D:u_register_block.lost_count_q\[0\]$_DFF_PP0_
lost_1	mux2_1	A0=@D:u_register_block.lost_count_q\[1\]$_DFF_PP0_ A1=fix_events_1 S=fix_clear X=@D:u_register_block.lost_count_q\[1\]$_DFF_PP0_
lost_2	mux2_1	A0=@D:u_register_block.lost_count_q\[2\]$_DFF_PP0_ A1=fix_events_2 S=fix_clear X=@D:u_register_block.lost_count_q\[2\]$_DFF_PP0_
lost_12	andnot	A=@D:u_register_block.lost_count_q\[12\]$_DFF_PP0_ X=@D:u_register_block.lost_count_q\[12\]$_DFF_PP0_
lost_11	andnot	A=@D:u_register_block.lost_count_q\[11\]$_DFF_PP0_ X=@D:u_register_block.lost_count_q\[11\]$_DFF_PP0_
lost_10	andnot	A=@D:u_register_block.lost_count_q\[10\]$_DFF_PP0_ X=@D:u_register_block.lost_count_q\[10\]$_DFF_PP0_
lost_3	andnot	A=@D:u_register_block.lost_count_q\[3\]$_DFF_PP0_ X=@D:u_register_block.lost_count_q\[3\]$_DFF_PP0_
lost_4	andnot	A=@D:u_register_block.lost_count_q\[4\]$_DFF_PP0_ X=@D:u_register_block.lost_count_q\[4\]$_DFF_PP0_
lost_5	andnot	A=@D:u_register_block.lost_count_q\[5\]$_DFF_PP0_ X=@D:u_register_block.lost_count_q\[5\]$_DFF_PP0_
lost_8	andnot	A=@D:u_register_block.lost_count_q\[8\]$_DFF_PP0_ X=@D:u_register_block.lost_count_q\[8\]$_DFF_PP0_
lost_9	andnot	A=@D:u_register_block.lost_count_q\[9\]$_DFF_PP0_ X=@D:u_register_block.lost_count_q\[9\]$_DFF_PP0_
lost_7	andnot	A=@D:u_register_block.lost_count_q\[7\]$_DFF_PP0_ X=@D:u_register_block.lost_count_q\[7\]$_DFF_PP0_
lost_6	andnot	A=@D:u_register_block.lost_count_q\[6\]$_DFF_PP0_ X=@D:u_register_block.lost_count_q\[6\]$_DFF_PP0_
lost_14	andnot	A=@D:u_register_block.lost_count_q\[14\]$_DFF_PP0_ X=@D:u_register_block.lost_count_q\[14\]$_DFF_PP0_
lost_15	andnot	A=@D:u_register_block.lost_count_q\[15\]$_DFF_PP0_ X=@D:u_register_block.lost_count_q\[15\]$_DFF_PP0_
lost_13	andnot	A=@D:u_register_block.lost_count_q\[13\]$_DFF_PP0_ X=@D:u_register_block.lost_count_q\[13\]$_DFF_PP0_
id_8	or2_1	A=@D:u_register_block.read_data\[8\]$_DFFE_PN0P_ B=_047643_ X=@D:u_register_block.read_data\[8\]$_DFFE_PN0P_
