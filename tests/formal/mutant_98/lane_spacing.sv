// Decision spacing at the coder input

// Record order at the predictor output
module record_order
  import faujasite_pkg::*;
#(
  parameter bit ASSUME = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               record_pop,
  input  logic [STREAMS-1:0] record_first,
  input  logic [STREAMS-1:0] record_last
);

  // Count the columns taken, from 127 after a reset so that the next is 0
  logic [6:0] column_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q <= 7'd127;
    end else if (record_pop) begin
      column_q <= column_q + 7'd1;
    end
  end

  // Every column taken holds one column of every stream, in the order 0 to
  // 127 of each line, with first on column 0 and last on column 127.
  logic allowed;

  assign allowed = !record_pop || (record_first == {STREAMS{column_q == 7'd127}}
                                   && record_last == {STREAMS{column_q == 7'd126}});

  if (ASSUME) begin : g_assume
    always_comb begin
      if (rst_n) begin
        assume (allowed);
      end
    end
  end else begin : g_assert
    always_comb begin
      if (rst_n) begin
        columns_in_order: assert (allowed);
      end
    end
  end

endmodule

module lane_spacing
  import faujasite_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pixel_valid,
  input  logic [11:0]               pixel_data,
  input  logic [STREAM_BITS+6:0]    pixel_address,
  input  logic [1:0]                pixel_row,
  input  logic                      line_done,
  input  line_info_t                line_info,
  input  logic [STREAMS-1:0]        descriptor_pop,
  input  logic                      read_request,
  input  logic [STREAM_BITS-1:0]    read_stream,
  input  logic                      bist_guard,
  input  logic                      bist_active,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic                      bist_port_b,
  input  logic [8:0]                bist_address,
  input  logic                      bist_data,
  input  logic                      bist_compare,
  input  logic                      bist_expect,
  input  logic                      bist_clear,
  input  logic                      bist_clear_valid
);

  // Both lane clocks are clk in func, behind group gates that stay enabled.
  // scan_enable is the registered scan_en gated by test_mode, so 0 in func.
  lane #(
    .LANE(0)
  ) u_lane (
    .clk_a(clk),
    .clk_b(clk),
    .macro_clk(clk),
    .rst_n(rst_n),
    .scan_enable(1'b0),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pixel_address(pixel_address),
    .pixel_row(pixel_row),
    .line_done(line_done),
    .line_info(line_info),
    .rows_in_use(),
    .lane_idle(),
    .descriptor_valid(),
    .descriptor(),
    .descriptor_pop(descriptor_pop),
    .read_request(read_request),
    .read_stream(read_stream),
    .read_data(),
    .read_data_valid(),
    .segment_lost(),
    .segment_discarded(),
    .bist_guard(bist_guard),
    .bist_active(bist_active),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port_b(bist_port_b),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_clear_valid(bist_clear_valid),
    .bist_fail_flags()
  );

  // Start in reset
  // Nothing is defined before the first reset. The reset stays free after it.
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end
  end

`ifdef RECORD_PROOF
  // Check the record order of the predictor
  record_order #(
    .ASSUME(1'b0)
  ) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .record_pop(u_lane.record_pop),
    .record_first(u_lane.record_first),
    .record_last(u_lane.record_last)
  );

  // Predictor step lemmas
  // One step is in flight at a time and the timer counts it down. A line
  // starts only while the predictor is idle, so never beside a launch.
  logic [8:0]                   pipe;
  logic [3:0]                   timer;
  logic                         busy;
  logic                         launching;
  logic                         in_flight;
  logic [STREAM_BITS-1:0]       step_stream;
  logic [6:0]                   step_column;
  logic [STREAMS-1:0][1:0]      count;

  assign pipe = u_lane.u_predictor.pipe_q;
  assign timer = u_lane.u_predictor.timer_q;
  assign busy = u_lane.u_predictor.busy_q;
  assign launching = u_lane.u_predictor.launching_q;
  assign in_flight = pipe != '0 && !u_lane.u_predictor.step_prologue_q;
  assign step_stream = u_lane.u_predictor.step_stream_q;
  assign step_column = u_lane.u_predictor.step_column_q;
  assign count = u_lane.u_predictor.count_q;

  always_comb begin
    if (rst_n) begin
      one_step: assert ((pipe & (pipe - 9'd1)) == '0);
      empty_timer: assert (pipe != '0 || timer == '0);
      launching_busy: assert (!launching || busy);
      idle_empty: assert (busy || (pipe == '0 && !launching));
      final_last: assert (pipe == '0 || !u_lane.u_predictor.step_final_q || !launching);
      final_flight: assert (!busy || launching || (pipe != '0 && u_lane.u_predictor.step_final_q));
      start_idle: assert (!u_lane.line_start || !busy);
      prologue_column: assert (!u_lane.u_predictor.next_prologue_q || u_lane.u_predictor.next_column_q == '0);
      step_final: assert (pipe == '0 || u_lane.u_predictor.step_final_q
                          == (!u_lane.u_predictor.step_prologue_q && step_column == 7'd127
                              && step_stream == STREAM_BITS'(STREAMS - 1)));
      step_flags: assert (!in_flight || (u_lane.u_predictor.step_first_q == (step_column == 7'd0)
                                         && u_lane.u_predictor.step_last_q == (step_column == 7'd127)));
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_stage
    always_comb begin
      if (rst_n) begin
        stage_timer: assert (!pipe[i] || timer == 4'(9 - i));
      end
    end
  end

  // Follow the columns of each stream's records
  // The next column that the predictor launches for a stream lies behind
  // the taken column by the records queued and the step in flight.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic       flight;
    logic [6:0] next_column;

    assign flight = in_flight && step_stream == STREAM_BITS'(s);
    assign next_column = (launching && !u_lane.u_predictor.next_prologue_q)
                       ? u_lane.u_predictor.next_column_q + 7'(STREAM_BITS'(s) < u_lane.u_predictor.next_stream_q)
                       : 7'd0;

    always_comb begin
      if (rst_n) begin
        queue_room: assert (3'(count[s]) + 3'(flight) <= 3'd2);
        launch_column: assert (7'(u_order.column_q + 7'd1 + 7'(count[s]) + 7'(flight)) == next_column);
        flight_column: assert (!flight || step_column == 7'(u_order.column_q + 7'd1 + 7'(count[s])));
      end
    end

    for (genvar i = 0; i < 2; i++) begin : g_entry
      always_comb begin
        if (rst_n && i < count[s]) begin
          queued_flags: assert (u_lane.u_predictor.queue_q[s][i].first == (7'(u_order.column_q + 7'(i + 1)) == 7'd0)
                                && u_lane.u_predictor.queue_q[s][i].last == (7'(u_order.column_q + 7'(i + 1)) == 7'd127));
        end
      end
    end
  end
`else
`ifndef NO_RECORD_ORDER
  // Take the record order as proved by the records task
  record_order #(
    .ASSUME(1'b1)
  ) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .record_pop(u_lane.record_pop),
    .record_first(u_lane.record_first),
    .record_last(u_lane.record_last)
  );
`endif

  // Check the decision rule at the coder input
  // mix_stream is slot_q six cycles late, one in the sequencer's output
  // register and five in the mixer, so the phase starts at -6 mod 8.
  localparam logic [2:0] PHASE_RESET = 3'd2;

  logic [2:0]               phase_q;
  logic [STREAMS-1:0]       expect_last_q;
  logic [STREAMS-1:0][12:0] flag_age_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= PHASE_RESET;
      expect_last_q <= '0;
      flag_age_q <= {STREAMS{13'd8191}};
    end else begin
      phase_q <= phase_q + 3'd1;
      for (int s = 0; s < STREAMS; s++) begin
        if (u_lane.mix_valid && u_lane.mix_stream == STREAM_BITS'(s) && (u_lane.mix_first || u_lane.mix_last)) begin
          expect_last_q[s] <= u_lane.mix_first;
          flag_age_q[s] <= '0;
        end else if (flag_age_q[s] != 13'd8191) begin
          flag_age_q[s] <= flag_age_q[s] + 13'd1;
        end
      end
    end
  end

  always_comb begin
    if (rst_n && u_lane.mix_valid) begin
      slot_order: assert (u_lane.mix_stream == phase_q);
    end
    if (rst_n && u_lane.mix_valid && u_lane.mix_first) begin
      first_spacing: assert (!u_lane.mix_last && !expect_last_q[u_lane.mix_stream]
                             && flag_age_q[u_lane.mix_stream] >= 13'd7);
    end
    if (rst_n && u_lane.mix_valid && u_lane.mix_last) begin
      last_spacing: assert (expect_last_q[u_lane.mix_stream] && flag_age_q[u_lane.mix_stream] >= 13'd5999);
    end
  end

`ifndef NO_RECORD_ORDER
  // Shadow the sequencer's slot state for the six cycles to the coder input
  typedef struct packed {
    logic       taken;
    logic [6:0] column;
    logic       active;
    logic [3:0] bitplane;
    logic [2:0] slot;
  } slot_state_t;

  localparam slot_state_t SLOT_RESET = '{taken: 1'b0, column: 7'd127, active: 1'b0, bitplane: 4'd0, slot: 3'd0};

  logic        taken_q;
  slot_state_t slot_state;
  slot_state_t shadow_q [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else if (u_lane.record_pop) begin
      taken_q <= 1'b1;
    end
  end

  assign slot_state = '{taken: taken_q, column: u_order.column_q, active: u_lane.u_sequencer.active_q,
                        bitplane: u_lane.u_sequencer.bitplane_q, slot: u_lane.u_sequencer.slot_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        shadow_q[k] <= SLOT_RESET;
      end
    end else begin
      shadow_q[0] <= slot_state;
      for (int k = 1; k < 6; k++) begin
        shadow_q[k] <= shadow_q[k - 1];
      end
    end
  end

  function automatic logic flag_first(input slot_state_t state);
    return state.active && state.taken && state.column == 7'd0 && state.bitplane == 4'd11;
  endfunction

  function automatic logic flag_last(input slot_state_t state);
    return state.active && state.taken && state.column == 7'd127 && state.bitplane == 4'd0;
  endfunction

  // Cycles since the column start, 97 once the column has ended
  function automatic logic [15:0] elapsed(input slot_state_t state);
    return state.active ? 16'd1 + 16'd8 * (16'd11 - 16'(state.bitplane)) + 16'(state.slot) : 16'd97;
  endfunction

  // Sequencer lemmas
  always_comb begin
    if (rst_n) begin
      bitplane_range: assert (u_lane.u_sequencer.bitplane_q <= 4'd11);
      phase_slot: assert (phase_q == u_lane.u_sequencer.slot_q + PHASE_RESET);
      untaken: assert (taken_q || (!u_lane.u_sequencer.active_q && u_order.column_q == 7'd127
                                   && u_lane.u_sequencer.current_first_q == '0 && u_lane.u_sequencer.current_last_q == '0));
      current_flags: assert (!taken_q || (u_lane.u_sequencer.current_first_q == {STREAMS{u_order.column_q == 7'd0}}
                                          && u_lane.u_sequencer.current_last_q == {STREAMS{u_order.column_q == 7'd127}}));
    end
  end

  // Hold each stage to the coder to its shadow
  always_comb begin
    if (rst_n) begin
      decision_stage: assert (u_lane.decision_valid == shadow_q[0].active && u_lane.decision_stream == shadow_q[0].slot
                              && u_lane.decision_first == flag_first(shadow_q[0])
                              && u_lane.decision_last == flag_last(shadow_q[0]));
      t1_stage: assert (u_lane.u_mixer.t1_valid_q == shadow_q[1].active && u_lane.u_mixer.t1_stream_q == shadow_q[1].slot
                        && u_lane.u_mixer.t1_first_q == flag_first(shadow_q[1])
                        && u_lane.u_mixer.t1_last_q == flag_last(shadow_q[1]));
      t2_stage: assert (u_lane.u_mixer.t2_valid_q == shadow_q[2].active && u_lane.u_mixer.t2_stream_q == shadow_q[2].slot
                        && u_lane.u_mixer.t2_first_q == flag_first(shadow_q[2])
                        && u_lane.u_mixer.t2_last_q == flag_last(shadow_q[2]));
      t3_stage: assert (u_lane.u_mixer.t3_valid_q == shadow_q[3].active && u_lane.u_mixer.t3_set_q[4:2] == shadow_q[3].slot
                        && u_lane.u_mixer.t3_first_q == flag_first(shadow_q[3])
                        && u_lane.u_mixer.t3_last_q == flag_last(shadow_q[3]));
      t4_stage: assert (u_lane.u_mixer.t4_valid_q == shadow_q[4].active && u_lane.u_mixer.t4_set_q[4:2] == shadow_q[4].slot
                        && u_lane.u_mixer.t4_first_q == flag_first(shadow_q[4])
                        && u_lane.u_mixer.t4_last_q == flag_last(shadow_q[4]));
      t5_stage: assert (u_lane.u_mixer.t5_valid_q == shadow_q[5].active && u_lane.u_mixer.t5_set_q[4:2] == shadow_q[5].slot
                        && u_lane.u_mixer.t5_first_q == flag_first(shadow_q[5])
                        && u_lane.u_mixer.t5_last_q == flag_last(shadow_q[5]));
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_shadow
    always_comb begin
      if (rst_n) begin
        shadow_bitplane: assert (shadow_q[k].bitplane <= 4'd11);
        shadow_untaken: assert (shadow_q[k].taken || (!shadow_q[k].active && shadow_q[k].column == 7'd127));
        shadow_slot: assert (!shadow_q[k].active || shadow_q[k].slot == u_lane.u_sequencer.slot_q - 3'(k + 1));
      end
    end
  end

  // Monitor lemmas against the slot state at the coder input
  // A stream's first decision of a column is slot 1 + s of its 96, its last
  // is slot 89 + s, and the monitor has seen every slot before the shadow's.
  for (genvar s = 0; s < STREAMS; s++) begin : g_monitor
    slot_state_t state;
    logic [15:0] age;
    logic [15:0] since;

    assign state = shadow_q[5];
    assign since = elapsed(state);
    assign age = 16'(flag_age_q[s]);

    always_comb begin
      if (rst_n) begin
        if (!state.taken) begin
          reset_monitor: assert (!expect_last_q[s] && flag_age_q[s] == 13'd8191);
        end else if (state.column == 7'd0 && since <= 16'(1 + s)) begin
          before_first: assert (!expect_last_q[s] && age + 16'(s) >= since + 16'd6);
        end else if (state.column == 7'd127 && since >= 16'(90 + s)) begin
          after_last: assert (!expect_last_q[s] && age + 16'(90 + s) >= since);
        end else begin
          within_line: assert (expect_last_q[s]
                               && age + 16'(2 + s) >= ((16'd96 * 16'(state.column) + since < 16'(8193 + s))
                                                       ? 16'd96 * 16'(state.column) + since : 16'(8193 + s)));
        end
      end
    end
  end
`endif
`endif

endmodule
