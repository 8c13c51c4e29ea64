// Mutated sequencer check for mutant 29

module sequencer_check
  import faujasite_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     line_ready,
  input  line_info_t               ready_info,
  input  logic [STREAMS-1:0]       stream_lost,
  input  logic                     line_busy,
  input  logic [STREAMS-1:0]       record_valid,
  input  logic [STREAMS-1:0]       record_full,
  input  logic [STREAMS-1:0][11:0] record_z,
  input  logic [STREAMS-1:0][2:0]  record_ctx_act,
  input  logic [STREAMS-1:0][2:0]  record_ctx_sign,
  input  logic [STREAMS-1:0]       record_first,
  input  logic [STREAMS-1:0]       record_last,
  input  logic [STREAMS-1:0]       record_restart
);

  logic [3:0] rows_in_use;

  decision_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .ready_info(ready_info),
    .stream_lost(stream_lost),
    .rows_in_use(rows_in_use),
    .lane_idle(),
    .line_start(),
    .line_row(),
    .line_fresh(),
    .line_busy(line_busy),
    .record_valid(record_valid),
    .record_full(record_full),
    .record_z(record_z),
    .record_ctx_act(record_ctx_act),
    .record_ctx_sign(record_ctx_sign),
    .record_first(record_first),
    .record_last(record_last),
    .record_restart(record_restart),
    .record_pop(),
    .decision_valid(),
    .decision_stream(),
    .decision_bitplane(),
    .decision_bit(),
    .decision_ctx_act(),
    .decision_ctx_sign(),
    .decision_first(),
    .decision_last(),
    .decision_restart(),
    .coding_info()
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

  // Shadow the rows as the ring row check does
`ifdef BAD_VARIANT
  localparam logic [1:0] KEPT_OFFSET = 2'd1;
`else
  localparam logic [1:0] KEPT_OFFSET = 2'd2;
`endif

  logic [3:0] shadow_next;
  logic [3:0] shadow_q;

  always_comb begin
    shadow_next = '0;
    for (int e = 0; e < 2; e++) begin
      if (u_sequencer.entry_valid_q[e] && !(e == 0 && u_sequencer.head_released)) begin
        shadow_next[u_sequencer.entry_info_q[e].row] = 1'b1;
        shadow_next[2'(u_sequencer.entry_info_q[e].row - KEPT_OFFSET)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_q <= '0;
    end else begin
      shadow_q <= shadow_next;
    end
  end

  always_comb begin
    rows_follow: assert (rows_in_use == shadow_q);
  end

endmodule
