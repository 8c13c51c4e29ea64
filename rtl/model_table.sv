// Context model table

module model_table
  import faujasite_pkg::*;
(
  input  logic                   clk,
  input  logic                   macro_clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,

  // decision at T0
  input  logic                   decision_valid,
  input  logic [STREAM_BITS-1:0] decision_stream,
  input  logic [3:0]             decision_bitplane,
  input  logic                   decision_bit,
  input  logic [2:0]             decision_ctx,
  input  logic                   decision_restart,
  input  logic                   clear_all,

  // old probability at T2
  output logic [15:0]            probability,

  // BIST bus
  input  logic                   bist_guard,
  input  logic                   bist_active,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic                   bist_port_b,
  input  logic [8:0]             bist_address,
  input  logic                   bist_data,
  input  logic                   bist_compare,
  input  logic                   bist_expect,
  input  logic                   bist_clear,
  output logic                   bist_fail_flag
);

  localparam int CONTEXT_BITS = 9 - 4 - STREAM_BITS;
  localparam int ENTRY_BITS = 4 + CONTEXT_BITS;
  localparam int ENTRIES = 12 << CONTEXT_BITS;
  localparam logic [19:0] INITIAL_WORD = {4'd0, 16'd32768};

  logic [ENTRIES-1:0]     entry_valid_q [STREAMS];
  logic                   t1_valid_q;
  logic [8:0]             t1_index_q;
  logic                   t1_bit_q;
  logic                   t2_valid_q;
  logic [8:0]             t2_index_q;
  logic                   t2_bit_q;
  logic                   t2_entry_valid_q;
  logic [19:0]            t2_word_q;
  logic                   t3_write_q;
  logic [8:0]             t3_index_q;
  logic [19:0]            t3_word_q;
  logic [31:0]            read_data;
  logic [31:0]            unused_b_read_data;
  logic                   unused_read_bits;
  logic [8:0]             read_index;
  logic                   t1_entry_valid;
  logic [15:0]            stored_p;
  logic [3:0]             stored_n;
  logic [2:0]             shift;
  logic [15:0]            step;
  logic                   round_up;
  logic [15:0]            adapted_p;
  logic [3:0]             adapted_n;
  logic [19:0]            new_word;

  // Form the read index from the upper context bits
  assign read_index = {decision_stream, decision_bitplane, decision_ctx[2 -: CONTEXT_BITS]};

  // Carry the decision to T2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid_q <= 1'b0;
      t1_index_q <= '0;
      t1_bit_q <= 1'b0;
      t2_valid_q <= 1'b0;
      t2_index_q <= '0;
      t2_bit_q <= 1'b0;
    end else begin
      t1_valid_q <= decision_valid;
      t1_index_q <= read_index;
      t1_bit_q <= decision_bit;
      t2_valid_q <= t1_valid_q;
      t2_index_q <= t1_index_q;
      t2_bit_q <= t1_bit_q;
    end
  end

  // Look up the valid bit at T1
  assign t1_entry_valid = entry_valid_q[t1_index_q[8 -: STREAM_BITS]][t1_index_q[ENTRY_BITS-1:0]];

  // Capture the read word at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t2_entry_valid_q <= 1'b0;
      t2_word_q <= '0;
    end else begin
      t2_entry_valid_q <= t1_entry_valid;
      t2_word_q <= read_data[19:0];
    end
  end

  // Replace unwritten entries by the initial word
  assign probability = t2_entry_valid_q ? t2_word_q[15:0] : INITIAL_WORD[15:0];
  assign unused_read_bits = ^{read_data[31:20], unused_b_read_data};

  // Adapt the stored word
  // Both directions use one adder: p + (~p >> s) + round_up for a 1 and
  // p + ~(p >> s) + 1 for a 0, where the shift fills with the complement of
  // the bit.  The initial word is handled after the adder to keep the valid
  // bit off the long path.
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

  // Register the write for port B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t3_write_q <= 1'b0;
      t3_index_q <= '0;
      t3_word_q <= '0;
    end else begin
      t3_write_q <= t2_valid_q;
      t3_index_q <= t2_index_q;
      t3_word_q <= new_word;
    end
  end

  // Keep the valid bits
  // A restart clears its stream at T0 and wins over a write in the same
  // cycle, so the restart decision itself reads initial words at T1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        entry_valid_q[s] <= '0;
      end
    end else begin
      if (t3_write_q) begin
        entry_valid_q[t3_index_q[8 -: STREAM_BITS]][t3_index_q[ENTRY_BITS-1:0]] <= 1'b1;
      end
      if (decision_valid && decision_restart) begin
        entry_valid_q[decision_stream] <= '0;
      end
      if (clear_all) begin
        for (int s = 0; s < STREAMS; s++) begin
          entry_valid_q[s] <= '0;
        end
      end
    end
  end

  sram_2p_512x32 u_ram (
    .clk(clk),
    .macro_clk(macro_clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .a_enable(decision_valid),
    .a_write(1'b0),
    .a_address(read_index),
    .a_write_data('0),
    .a_write_mask('0),
    .a_read_data(read_data),
    .b_enable(t3_write_q),
    .b_write(1'b1),
    .b_address(t3_index_q),
    .b_write_data({12'd0, t3_word_q}),
    .b_write_mask('1),
    .b_read_data(unused_b_read_data),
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
    .bist_fail_flag(bist_fail_flag)
  );

  // Check the index range and the port separation
  // verilator lint_off SYNCASYNCNET
  bitplane_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !decision_valid || decision_bitplane < 4'd12)
    else $error("model_table: bitplane %0d out of range", decision_bitplane);

  ports_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(decision_valid && t3_write_q) || read_index != t3_index_q)
    else $error("model_table: ports A and B meet on entry %0d", read_index);
  // verilator lint_on SYNCASYNCNET

endmodule
