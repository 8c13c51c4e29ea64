// Head release check for mutant 29

module release_check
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

  // Clock every group of the lane on one edge, as in func.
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

  // start in reset
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end
  end

  // Count the columns taken, from 127 after a reset so that the next is 0
  logic [6:0] column_q;
  logic       taken_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q <= 7'd127;
      taken_q <= 1'b0;
    end else if (u_lane.record_pop) begin
      column_q <= column_q + 7'd1;
      taken_q <= 1'b1;
    end
  end

  // Predictor step lemmas
  // One step is in flight at a time and the timer counts it down. A line
  // starts only while the predictor is idle, so never beside a launch.
  logic [8:0]              pipe;
  logic [3:0]              timer;
  logic                    busy;
  logic                    launching;
  logic                    in_flight;
  logic [STREAM_BITS-1:0]  step_stream;
  logic [6:0]              step_column;
  logic [STREAMS-1:0][1:0] count;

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
      columns_in_order: assert (!u_lane.record_pop || (u_lane.record_first == {STREAMS{column_q == 7'd127}}
                                                       && u_lane.record_last == {STREAMS{column_q == 7'd126}}));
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

  // Sequencer lemmas
  always_comb begin
    if (rst_n) begin
      bitplane_range: assert (u_lane.u_sequencer.bitplane_q <= 4'd11);
      untaken: assert (taken_q || (!u_lane.u_sequencer.active_q && column_q == 7'd127
                                   && u_lane.u_sequencer.current_last_q == '0));
      current_last: assert (!taken_q || u_lane.u_sequencer.current_last_q == {STREAMS{column_q == 7'd127}});
    end
  end

  // Follow each stream's records against the column being decided
  // The next column that the predictor launches for a stream lies behind the
  // taken column by the records queued and the step in flight. A record that
  // the sequencer still needs in this column is launched, or on its way, in
  // time for the column end, since a step takes 10 cycles and a column 96.
  logic [7:0] remaining;

  assign remaining = 8'd8 * 8'(u_lane.u_sequencer.bitplane_q) + 8'd7 - 8'(u_lane.u_sequencer.slot_q);

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic                   flight;
    logic [6:0]             next_column;
    logic [STREAM_BITS-1:0] distance;
    logic [7:0]             delivery;

    assign flight = in_flight && step_stream == STREAM_BITS'(s);
    assign next_column = (launching && !u_lane.u_predictor.next_prologue_q)
                       ? u_lane.u_predictor.next_column_q + 7'(STREAM_BITS'(s) < u_lane.u_predictor.next_stream_q)
                       : 7'd0;
    assign distance = STREAM_BITS'(s) - u_lane.u_predictor.next_stream_q;

    always_comb begin
      delivery = 8'd0;
      for (int i = 0; i < 9; i++) begin
        if (pipe[i]) begin
          delivery = 8'(9 - i);
        end
      end
    end

    always_comb begin
      if (rst_n) begin
        queue_room: assert (3'(count[s]) + 3'(flight) <= 3'd2);
        launch_column: assert (7'(column_q + 7'd1 + 7'(count[s]) + 7'(flight)) == next_column);
        flight_column: assert (!flight || step_column == 7'(column_q + 7'd1 + 7'(count[s])));
        if (u_lane.u_sequencer.active_q && column_q != 7'd127 && count[s] == 2'd0) begin
          in_time: assert (flight ? delivery <= remaining
                                  : 8'(timer) + 8'd10 * 8'(distance) + 8'd10 <= remaining);
        end
      end
    end

    for (genvar i = 0; i < 2; i++) begin : g_entry
      always_comb begin
        if (rst_n && i < count[s]) begin
          queued_flags: assert (u_lane.u_predictor.queue_q[s][i].first == (7'(column_q + 7'(i + 1)) == 7'd0)
                                && u_lane.u_predictor.queue_q[s][i].last == (7'(column_q + 7'(i + 1)) == 7'd127));
        end
      end
    end
  end

  // A line's columns follow without a gap, so its head release holds until the line ends.
  always_comb begin
    if (rst_n && u_lane.u_sequencer.active_q && u_lane.u_sequencer.round_end && u_lane.u_sequencer.bitplane_q == 4'd0
        && !u_lane.u_sequencer.current_last_q[STREAMS-1]) begin
      column_follows: assert (&u_lane.record_valid);
    end
  end

endmodule
