// First decision rule on the lane

module lane_first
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
  // Check the predictor's first records
  record_rule #(
    .ASSUME(1'b0)
  ) u_record_rule (
    .clk(clk),
    .rst_n(rst_n),
    .record_pop(u_lane.record_pop),
    .record_valid(u_lane.record_valid),
    .record_full(u_lane.record_full),
    .record_first(u_lane.record_first)
  );

  // Strengthen the induction on the predictor
  // One step is in flight at a time, and the timer counts it down. A line
  // starts only while the predictor is idle, so never beside a launch.
  logic [STREAMS-1:0] pushed_q;
  logic               popped;
  logic [8:0]         pipe;
  logic [3:0]         timer;
  logic               busy;
  logic               launching;
  logic               in_flight;

  assign popped = u_record_rule.popped_q;
  assign pipe = u_lane.u_predictor.pipe_q;
  assign timer = u_lane.u_predictor.timer_q;
  assign busy = u_lane.u_predictor.busy_q;
  assign launching = u_lane.u_predictor.launching_q;
  assign in_flight = pipe != '0 && !u_lane.u_predictor.step_prologue_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed_q <= '0;
    end else begin
      pushed_q <= pushed_q | u_lane.u_predictor.push;
    end
  end

  always_comb begin
    one_step: assert ((pipe & (pipe - 9'd1)) == '0);
    empty_timer: assert (pipe != '0 || timer == '0);
    launching_busy: assert (!launching || busy);
    idle_empty: assert (busy || (pipe == '0 && !launching));
    start_idle: assert (!u_lane.line_start || !busy);
    prologue_column: assert (!u_lane.u_predictor.next_prologue_q || u_lane.u_predictor.next_column_q == '0);
    final_last: assert (pipe == '0 || !u_lane.u_predictor.step_final_q || !launching);
    step_first: assert (popped || !in_flight || pushed_q[u_lane.u_predictor.step_stream_q]
                        || u_lane.u_predictor.step_first_q);
  end

  for (genvar i = 0; i < 9; i++) begin : g_stage
    always_comb begin
      stage_timer: assert (!pipe[i] || timer == 4'(9 - i));
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_record
    always_comb begin
      queue_room: assert (u_lane.u_predictor.count_q[s] != 2'd3
                          && !(in_flight && u_lane.u_predictor.step_stream_q == STREAM_BITS'(s)
                               && u_lane.u_predictor.count_q[s] == 2'd2));
      head_first: assert (popped || u_lane.u_predictor.count_q[s] == '0 || u_lane.u_predictor.queue_q[s][0].first);
      pushed_queued: assert (popped || !pushed_q[s] || u_lane.u_predictor.count_q[s] != '0);
      column_zero_ahead: assert (popped || !launching || u_lane.u_predictor.next_prologue_q || pushed_q[s]
                                 || (in_flight && u_lane.u_predictor.step_stream_q == STREAM_BITS'(s))
                                 || (u_lane.u_predictor.next_column_q == '0
                                     && u_lane.u_predictor.next_stream_q <= STREAM_BITS'(s)));
    end
  end
`else
`ifndef NO_RECORD_RULE
  // Take the predictor's first records as proved by the records task
  record_rule #(
    .ASSUME(1'b1)
  ) u_record_rule (
    .clk(clk),
    .rst_n(rst_n),
    .record_pop(u_lane.record_pop),
    .record_valid(u_lane.record_valid),
    .record_full(u_lane.record_full),
    .record_first(u_lane.record_first)
  );
`endif

  // Check the rule at the coder input
  first_rule #(
    .ASSUME(1'b0)
  ) u_rule (
    .clk(clk),
    .rst_n(rst_n),
    .mix_valid(u_lane.mix_valid),
    .mix_stream(u_lane.mix_stream),
    .mix_first(u_lane.mix_first)
  );
`endif

endmodule
