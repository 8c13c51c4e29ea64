// First decision rule at the coder input

module first_rule
  import faujasite_pkg::*;
#(
  parameter bit ASSUME = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mix_valid,
  input  logic [STREAM_BITS-1:0] mix_stream,
  input  logic                   mix_first
);

  // streams with a decision with first since reset, and the same flags a cycle later
  logic [STREAMS-1:0] opened_q;
  logic [STREAMS-1:0] settled_q;
  logic               allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened_q <= '0;
      settled_q <= '0;
    end else begin
      settled_q <= opened_q;
      if (mix_valid && mix_first) begin
        opened_q[mix_stream] <= 1'b1;
      end
    end
  end

  // A decision without first must follow one with first by two cycles or
  // more, so that the coder has written that stream's state back before it
  // reads it in C3.
  assign allowed = !mix_valid || mix_first || settled_q[mix_stream];

  if (ASSUME) begin : g_assume
    always_comb begin
      if (rst_n) begin
        assume (allowed);
      end
    end
  end else begin : g_assert
    always_comb begin
      if (rst_n) begin
        first_before_others: assert (allowed);
      end
    end
  end

endmodule
