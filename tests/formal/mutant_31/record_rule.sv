// First record rule at the predictor output

module record_rule
  import faujasite_pkg::*;
#(
  parameter bit ASSUME = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               record_pop,
  input  logic [STREAMS-1:0] record_valid,
  input  logic [STREAMS-1:0] record_full,
  input  logic [STREAMS-1:0] record_first
);

  // a column was taken since reset
  logic popped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped_q <= 1'b0;
    end else if (record_pop) begin
      popped_q <= 1'b1;
    end
  end

  // Until the first column is taken, every queued head record is a line's
  // first pixel.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic allowed;

    assign allowed = popped_q || !(record_valid[s] || record_full[s]) || record_first[s];

    if (ASSUME) begin : g_assume
      always_comb begin
        if (rst_n) begin
          assume (allowed);
        end
      end
    end else begin : g_assert
      always_comb begin
        if (rst_n) begin
          first_record_first: assert (allowed);
        end
      end
    end
  end

endmodule
