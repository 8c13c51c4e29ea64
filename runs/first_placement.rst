First placement at two lanes
============================

Run place-6 took the two-lane RTL from synthesis to placement in under three
minutes on eight threads (synthesis 20 s, placement about 100 s). The outline
was 3,200 x 2,286 um, sized for 62 % from the cell area after the scan swap.
Timing missed the placement target of -0.39 ns.

.. code-block:: text

   wns -1.274 ns
   tns -1572.329 ns
   -0.587  30  u_lane[1].u_unit.u_predictor.s2_dv_q[5]     -> u_predictor.s3_p16_q[15]
   -0.561  28  u_lane[1].u_unit.u_mixer.t5_set_q[2]        -> u_coder.c2_bound_q[31]
   -0.556  22  u_lane[1].u_unit.u_predictor.s1_w_ww_q[0]   -> u_predictor.s2_dh_q[11]
   -0.528  27  u_lane[0].u_unit.u_fifo.byte_count_q[2]     -> u_fifo.queue_q[27][5]
   -0.489   2  u_lane[0].u_unit.u_fifo.u_ram.u_macro/B_DOUT[17] -> u_fifo.read_data[17]
   -1.274   1  rst_n -> u_lane[1].u_unit.u_sequencer.current_last_q[4]/RESET_B

The worst paths were the reset's recovery checks. The flow constraints timed
``rst_n`` through the test-mode bypass as data with half a period of input
delay, into about 27,000 reset pins. That half period is the budget of a
clocked input, not of a reset that the tester holds through shift and
capture. The constraints now hold both reset pins high in shift and capture
and bound them as asynchronous inputs to one period in the flow, which still
makes repair build a reset tree.

The logic paths have 22 to 30 levels: the predictor's gradient arithmetic,
the coder's 16x16 bound product in one stage, and the FIFO's free-space
compare in series with its queue write. The FIFO read data passed an enable
mux before its flop, against the rule that macro read data go only to a flop
at the pin. These are fixed in the RTL by splitting stages, which the
predictor (10 cycles a step) and the coder (8 cycles between a stream's
decisions) allow.

The scan groups held 7,060, 6,045, 7,322 and 6,275 flops, a spread of 21 %
against the 5 % target, because each lane's clock-A side (line buffer,
predictor, sequencer, tables and FIFO) is larger than its clock-B side. The
sign table moves to the B side and the common units are shared out again.

Not run: the clock tree, routing, hold and the early sign-off check.
