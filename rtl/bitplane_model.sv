// Bitplane model

module bitplane_model
  import faujasite_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // decision at T0
  input  logic                   decision_valid,
  input  logic [STREAM_BITS-1:0] decision_stream,
  input  logic [3:0]             decision_bitplane,
  input  logic                   decision_bit,
  input  logic                   decision_first,
  input  logic                   decision_last,
  input  logic                   decision_restart,

  // old probability at T2
  output logic [15:0]            probability
);

  localparam int PLANES = 12;
  localparam logic [19:0] INITIAL_WORD = {4'd0, 16'd32768};

  logic [19:0]            ring_q [STREAMS][PLANES];
  logic [PLANES-1:0]      ring_valid_q [STREAMS];
  logic                   t1_valid_q;
  logic [STREAM_BITS-1:0] t1_stream_q;
  logic                   t1_bit_q;
  logic                   t2_valid_q;
  logic [STREAM_BITS-1:0] t2_stream_q;
  logic                   t2_bit_q;
  logic                   t2_entry_valid_q;
  logic [19:0]            t2_word_q;
  logic                   t3_write_q;
  logic [STREAM_BITS-1:0] t3_stream_q;
  logic [19:0]            t3_word_q;
  logic [15:0]            stored_p;
  logic [3:0]             stored_n;
  logic [2:0]             shift;
  logic [15:0]            step;
  logic                   round_up;
  logic [15:0]            adapted_p;
  logic [3:0]             adapted_n;
  logic [19:0]            new_word;

  // Carry the decision to T2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid_q <= 1'b0;
      t1_stream_q <= '0;
      t1_bit_q <= 1'b0;
      t2_valid_q <= 1'b0;
      t2_stream_q <= '0;
      t2_bit_q <= 1'b0;
    end else begin
      t1_valid_q <= decision_valid;
      t1_stream_q <= decision_stream;
      t1_bit_q <= decision_bit;
      t2_valid_q <= t1_valid_q;
      t2_stream_q <= t1_stream_q;
      t2_bit_q <= t1_bit_q;
    end
  end

  // Read the head of the stream's ring at T1
  // Each stream codes bitplanes 11 down to 0 in turn, so the head of its
  // ring always holds the entry of its next decision and needs no index.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t2_entry_valid_q <= 1'b0;
      t2_word_q <= '0;
    end else begin
      t2_entry_valid_q <= ring_valid_q[t1_stream_q][0];
      t2_word_q <= ring_q[t1_stream_q][0];
    end
  end

  // Replace reset entries by the initial word
  assign probability = t2_entry_valid_q ? t2_word_q[15:0] : INITIAL_WORD[15:0];

  // Adapt the stored word
  // One adder serves both directions, as in the model tables, and the
  // initial word is handled after it.
  assign stored_p = t2_word_q[15:0];
  assign stored_n = t2_word_q[19:16];
  assign shift = (stored_n > 4'd6) ? 3'd7 : 3'(stored_n) + 3'd1;
  assign step = 16'({{16{~t2_bit_q}}, ~stored_p} >> shift);
  assign round_up = ~t2_bit_q || ((stored_p & ~(16'hFFFF << shift)) == 16'd0);
  assign adapted_p = stored_p + step + 16'(round_up);
  assign adapted_n = (stored_n == 4'd15) ? 4'd15 : stored_n + 4'd1;

  // Select the update of the initial word
  always_comb begin
    if (!t2_entry_valid_q) begin
      new_word = t2_bit_q ? {4'd1, 16'd49152} : {4'd1, 16'd16384};
    end else begin
      new_word = {adapted_n, adapted_p};
    end
  end

  // Register the write for T3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t3_write_q <= 1'b0;
      t3_stream_q <= '0;
      t3_word_q <= '0;
    end else begin
      t3_write_q <= t2_valid_q;
      t3_stream_q <= t2_stream_q;
      t3_word_q <= new_word;
    end
  end

  // Rotate the ring and append the new word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        for (int b = 0; b < PLANES; b++) begin
          ring_q[s][b] <= '0;
        end
      end
    end else if (t3_write_q) begin
      for (int b = 0; b < PLANES - 1; b++) begin
        ring_q[t3_stream_q][b] <= ring_q[t3_stream_q][b + 1];
      end
      ring_q[t3_stream_q][PLANES - 1] <= t3_word_q;
    end
  end

  // Keep the valid bits
  // A restart clears its stream at T0 and wins over a write in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        ring_valid_q[s] <= '0;
      end
    end else begin
      if (t3_write_q) begin
        ring_valid_q[t3_stream_q] <= {1'b1, ring_valid_q[t3_stream_q][PLANES-1:1]};
      end
      if (decision_valid && decision_restart) begin
        ring_valid_q[decision_stream] <= '0;
      end
    end
  end

  // Check the bitplane order at the line ends
  // verilator lint_off SYNCASYNCNET
  bitplane_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !decision_valid || decision_bitplane < 4'd12)
    else $error("bitplane_model: bitplane %0d out of range", decision_bitplane);

  first_at_top: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(decision_valid && decision_first) || decision_bitplane == 4'd11)
    else $error("bitplane_model: first decision on bitplane %0d", decision_bitplane);

  last_at_bottom: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(decision_valid && decision_last) || decision_bitplane == 4'd0)
    else $error("bitplane_model: last decision on bitplane %0d", decision_bitplane);
  // verilator lint_on SYNCASYNCNET

endmodule
