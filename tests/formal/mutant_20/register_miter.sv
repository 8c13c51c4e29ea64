// Register block miter, original against mutant 20

module register_miter
  import faujasite_pkg::LANES;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reg_rst_n,
  input  logic              scan_en,

  // free resets of the failing case
  input  logic              free_core_rst_n,
  input  logic              free_both_rst_n,

  input  logic              request,
  input  logic              request_write,
  input  logic [7:0]        request_address,
  input  logic [31:0]       request_write_data,

  input  logic              short_line,
  input  logic              long_line,
  input  logic              row_busy,
  input  logic              bist_drop,
  input  logic [LANES-1:0]  segment_lost,
  input  logic [LANES-1:0]  segment_discarded,
  input  logic [7:0]        frame,
  input  logic [11:0]       line,
  input  logic              distributor_idle,
  input  logic [LANES-1:0]  lane_idle,
  input  logic              merger_idle,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic [15:0]       bist_map
);

  typedef struct packed {
    logic        acknowledge;
    logic [31:0] read_data;
    logic        bist_start;
  } block_outputs_t;

  block_outputs_t original;
  block_outputs_t mutant;

  logic       scan_enable;
  logic [3:0] group_clk;
  logic       reg_side_clk;
  logic       core_rst_n;
  logic       reg_side_rst_n;
  logic       both_rst_n;
  logic       block_rst_n;
  logic       block_both_rst_n;

  // Derive the resets as the top does, in func
  // reg_clk clocks only the reg_clk side's reset synchronizer, which the
  // register block does not read, so it takes clk here.
  clock_control u_clock_control (
    .clk(clk),
    .reg_clk(clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(1'b0),
    .scan_en(scan_en),
    .scan_enable(scan_enable),
    .group_clk(group_clk),
    .reg_side_clk(reg_side_clk),
    .core_rst_n(core_rst_n),
    .reg_side_rst_n(reg_side_rst_n),
    .both_rst_n(both_rst_n)
  );

`ifdef FREE_RESETS
  assign block_rst_n = free_core_rst_n;
  assign block_both_rst_n = free_both_rst_n;
`else
  assign block_rst_n = core_rst_n;
  assign block_both_rst_n = both_rst_n;
`endif

  register_block u_original (
    .clk(group_clk[3]),
    .rst_n(block_rst_n),
    .both_rst_n(block_both_rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .acknowledge(original.acknowledge),
    .read_data(original.read_data),
    .short_line(short_line),
    .long_line(long_line),
    .row_busy(row_busy),
    .bist_drop(bist_drop),
    .segment_lost(segment_lost),
    .segment_discarded(segment_discarded),
    .frame(frame),
    .line(line),
    .distributor_idle(distributor_idle),
    .lane_idle(lane_idle),
    .merger_idle(merger_idle),
    .bist_start(original.bist_start),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_map(bist_map)
  );

  register_block_mutant u_mutant (
    .clk(group_clk[3]),
    .rst_n(block_rst_n),
    .both_rst_n(block_both_rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .acknowledge(mutant.acknowledge),
    .read_data(mutant.read_data),
    .short_line(short_line),
    .long_line(long_line),
    .row_busy(row_busy),
    .bist_drop(bist_drop),
    .segment_lost(segment_lost),
    .segment_discarded(segment_discarded),
    .frame(frame),
    .line(line),
    .distributor_idle(distributor_idle),
    .lane_idle(lane_idle),
    .merger_idle(merger_idle),
    .bist_start(mutant.bist_start),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_map(bist_map)
  );

  // Start with both resets asserted, which clears every register of both copies
  logic initialized_q = 1'b0;

  always_ff @(posedge clk) begin
    initialized_q <= 1'b1;
  end

  always_comb begin
    if (!initialized_q) begin
      assume (!rst_n && !reg_rst_n);
`ifdef FREE_RESETS
      assume (!free_core_rst_n && !free_both_rst_n);
`endif
    end
  end

  // Compare the outputs
  always_comb begin
    outputs_equal: assert (original == mutant);
  end

`ifndef FREE_RESETS
  // Induction lemmas
  // The core reset synchronizer never runs ahead of the combined one, so the
  // core reset is asserted whenever the combined reset is. The mutant's first
  // stage then samples a low core reset in every cycle of a combined reset.
  always_comb begin
    core_stage1_behind: assert (!u_clock_control.u_core_reset_sync.stage1_q || u_clock_control.u_both_reset_sync.stage1_q);
    core_stage2_behind: assert (!u_clock_control.u_core_reset_sync.stage2_q || u_clock_control.u_both_reset_sync.stage2_q);
    core_in_reset: assert (both_rst_n || !core_rst_n);
    same_ready_stage1: assert (!both_rst_n || u_original.u_core_ready_sync.stage1_q == u_mutant.u_core_ready_sync.stage1_q);
    same_ready_stage2: assert (u_original.u_core_ready_sync.stage2_q == u_mutant.u_core_ready_sync.stage2_q);
    same_request_sync: assert (u_original.u_request_sync.stage1_q == u_mutant.u_request_sync.stage1_q
                               && u_original.u_request_sync.stage2_q == u_mutant.u_request_sync.stage2_q);
    same_acknowledge: assert (u_original.acknowledge == u_mutant.acknowledge);
    same_read_data: assert (u_original.read_data == u_mutant.read_data);
    same_copies: assert (u_original.frame_q == u_mutant.frame_q && u_original.line_q == u_mutant.line_q
                         && u_original.bist_state_q == u_mutant.bist_state_q && u_original.bist_map_q == u_mutant.bist_map_q);
    same_scratch: assert (u_original.scratch_q == u_mutant.scratch_q);
    same_bist: assert (u_original.bist_start == u_mutant.bist_start && u_original.start_refused_q == u_mutant.start_refused_q);
    same_status: assert (u_original.status_q == u_mutant.status_q);
    same_lost_count: assert (u_original.lost_count_q == u_mutant.lost_count_q);
    same_idle: assert (u_original.idle_q == u_mutant.idle_q);
  end
`endif

endmodule
