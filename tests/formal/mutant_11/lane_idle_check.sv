// Lane idle check for mutant 11

module lane_idle_check
  import faujasite_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_enable,

  // distributor side
  input  logic                      pixel_valid,
  input  logic [11:0]               pixel_data,
  input  logic [STREAM_BITS+6:0]    pixel_address,
  input  logic [1:0]                pixel_row,
  input  logic                      line_done,
  input  line_info_t                line_info,
  output logic [3:0]                rows_in_use,
  output logic                      lane_idle,

  // merger side
  output logic [STREAMS-1:0]        descriptor_valid,
  output descriptor_t [STREAMS-1:0] descriptor,
  input  logic [STREAMS-1:0]        descriptor_pop,
  input  logic                      read_request,
  input  logic [STREAM_BITS-1:0]    read_stream,
  output logic [31:0]               read_data,
  output logic                      read_data_valid,
  output logic                      segment_lost,
  output logic                      segment_discarded,

  // BIST bus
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
  input  logic                      bist_clear_valid,
  output logic [LANE_MACROS-1:0]    bist_fail_flags
);

  logic started_q = 1'b0;

  // Clock every group of the lane on one edge, as in func and capture.
  lane #(
    .LANE(0)
  ) u_lane (
    .clk_a(clk),
    .clk_b(clk),
    .macro_clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pixel_address(pixel_address),
    .pixel_row(pixel_row),
    .line_done(line_done),
    .line_info(line_info),
    .rows_in_use(rows_in_use),
    .lane_idle(lane_idle),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .descriptor_pop(descriptor_pop),
    .read_request(read_request),
    .read_stream(read_stream),
    .read_data(read_data),
    .read_data_valid(read_data_valid),
    .segment_lost(segment_lost),
    .segment_discarded(segment_discarded),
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
    .bist_fail_flags(bist_fail_flags)
  );

  // start in reset
  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end
  end

endmodule

// Check placed in every lane
module lane_idle_checker (
  input logic       clk_a,
  input logic       rst_n,
  input logic       decision_valid,
  input logic [2:0] in_flight_q,
  input logic       buffer_idle,
  input logic       sequencer_idle,
  input logic       coder_idle,
  input logic       fifo_idle,
  input logic       mix_valid,
  input logic       lane_idle
);

  logic [2:0] mutant_count_q;
  logic [2:0] mutant_image;
  logic       mutant_idle;

  // Shadow the mutated counter, which runs 5, 4, 1, 0.
  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      mutant_count_q <= '0;
    end else if (decision_valid) begin
      mutant_count_q <= 3'd5;
    end else if (mutant_count_q != '0) begin
      mutant_count_q <= (mutant_count_q - 3'd1) & 3'b101;
    end
  end

  assign mutant_idle = buffer_idle && sequencer_idle && !decision_valid && (mutant_count_q == '0) && coder_idle && fifo_idle;

  // map the original count to the mutated one
  always_comb begin
    case (in_flight_q)
      3'd3: mutant_image = 3'd1;
      3'd4: mutant_image = 3'd4;
      3'd5: mutant_image = 3'd5;
      default: mutant_image = 3'd0;
    endcase
  end

`ifdef MUTATED_LANE
  // The lane is the mutated copy, so its own counter must follow the shadow.
  always_comb begin
    counter_follows: assert (in_flight_q == mutant_count_q);
  end
`else
  always_comb begin
    count_in_range: assert (in_flight_q <= 3'd5);
    counts_paired: assert (mutant_count_q == mutant_image);
    mixed_while_counting: assert (!(in_flight_q inside {3'd1, 3'd2}) || mix_valid);
    idle_equal: assert (lane_idle == mutant_idle);
  end
`endif

endmodule

bind lane lane_idle_checker u_idle_checker (.*);
