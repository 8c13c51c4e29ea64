// Segment ends of the coder with free decisions

module coder_ends
  import faujasite_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mix_valid,
  input  logic [STREAM_BITS-1:0] mix_stream,
  input  logic                   mix_bit,
  input  logic                   mix_first,
  input  logic                   mix_last,
  input  logic [15:0]            mix_probability
);

  logic                         segment_start_valid;
  logic [STREAM_BITS-1:0]       segment_start_stream;
  logic [1:0]                   byte_valid;
  logic [1:0][STREAM_BITS-1:0]  byte_stream;
  logic [1:0][7:0]              byte_first;
  logic [1:0][7:0]              byte_run;
  logic [1:0][11:0]             byte_run_count;
  logic                         segment_end_valid;
  logic [STREAM_BITS-1:0]       segment_end_stream;
  logic                         idle;

  arithmetic_coder u_coder (.*);

  // Start from reset
  logic initialized_q = 1'b0;

  always_ff @(posedge clk) begin
    initialized_q <= 1'b1;
  end

  always_comb begin
    if (!initialized_q) begin
      assume (!rst_n);
    end
  end

  // Count the ends of stream 0 since reset
  logic [3:0] ends_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ends_q <= '0;
    end else if (segment_end_valid && segment_end_stream == '0 && ends_q != 4'hF) begin
      ends_q <= ends_q + 4'd1;
    end
  end

  // Reach ten ends of one stream without a reset in between
  always_comb begin
    ten_ends: cover (ends_q == 4'd10);
  end

endmodule
