// Decision sequencer

module decision_sequencer
  import faujasite_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // lines from the line buffer
  input  logic                          line_ready,
  input  line_info_t                    ready_info,
  input  logic [STREAMS-1:0]            stream_lost,
  output logic [3:0]                    rows_in_use,
  output logic                          lane_idle,

  // predictor line control
  output logic                          line_start,
  output logic [1:0]                    line_row,
  output logic [STREAMS-1:0]            line_fresh,
  input  logic                          line_busy,

  // pixel records
  input  logic [STREAMS-1:0]            record_valid,
  input  logic [STREAMS-1:0]            record_full,
  input  logic [STREAMS-1:0][11:0]      record_z,
  input  logic [STREAMS-1:0][2:0]       record_ctx_act,
  input  logic [STREAMS-1:0][2:0]       record_ctx_sign,
  input  logic [STREAMS-1:0]            record_first,
  input  logic [STREAMS-1:0]            record_last,
  input  logic [STREAMS-1:0]            record_restart,
  output logic                          record_pop,

  // decisions at T0
  output logic                          decision_valid,
  output logic [STREAM_BITS-1:0]        decision_stream,
  output logic [3:0]                    decision_bitplane,
  output logic                          decision_bit,
  output logic [2:0]                    decision_ctx_act,
  output logic [2:0]                    decision_ctx_sign,
  output logic                          decision_first,
  output logic                          decision_last,
  output logic                          decision_restart,
  output coding_info_t                  coding_info
);

  localparam logic [STREAM_BITS-1:0] LAST_SLOT = STREAM_BITS'(STREAMS - 1);
  localparam int RELEASE_COLUMN = 126 - 127 / (12 * STREAMS);

  // lines held by the lane, head first
  logic [1:0]                   entry_valid_q;
  logic [1:0]                   entry_started_q;
  line_info_t                   entry_info_q [2];
  logic [STREAMS-1:0]           entry_restart_q [2];
  logic [1:0]                   entry_valid_next;
  logic [1:0]                   entry_started_next;
  line_info_t                   entry_info_next [2];
  logic [STREAMS-1:0]           entry_restart_next [2];
  logic [STREAMS-1:0]           loss_pending_q;

  logic                         start;
  logic                         start_index;
  logic [STREAMS-1:0]           restart_sample;
  logic                         line_end;
  logic [3:0]                   rows_next;
  logic [6:0]                   column_q;
  logic                         head_released;

  // decision slots
  logic [STREAM_BITS-1:0]       slot_q;
  logic [3:0]                   bitplane_q;
  logic                         active_q;
  logic                         round_end;
  logic                         column_done;
  logic                         column_start;
  logic [STREAMS-1:0][11:0]     current_z_q;
  logic [STREAMS-1:0][2:0]      current_ctx_act_q;
  logic [STREAMS-1:0][2:0]      current_ctx_sign_q;
  logic [STREAMS-1:0]           current_first_q;
  logic [STREAMS-1:0]           current_last_q;
  logic [STREAMS-1:0]           current_restart_q;
  logic [15:0]                  slot_z;

  // Step through slots, bitplanes and columns.
  // Starting from idle waits for full record queues. The slack lets the
  // predictor absorb a late line_ready at later line changes without a lost slot.
  assign round_end = (slot_q == LAST_SLOT);
  assign column_done = ~active_q | (bitplane_q == 4'd0);
  assign column_start = round_end & column_done & (active_q ? &record_valid : &record_full);
  assign record_pop = column_start;
  assign line_end = active_q & round_end & (bitplane_q == 4'd0) & current_last_q[STREAMS-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
      bitplane_q <= '0;
      active_q <= 1'b0;
    end else begin
      slot_q <= slot_q + 1'b1;
      if (column_start) begin
        active_q <= 1'b1;
        bitplane_q <= 4'd11;
      end else if (round_end && active_q) begin
        if (bitplane_q == 4'd0) begin
          active_q <= 1'b0;
        end else begin
          bitplane_q <= bitplane_q - 4'd1;
        end
      end
    end
  end

  // Take the next column of every stream
  always_ff @(posedge clk) begin
    if (column_start) begin
      current_z_q <= record_z;
      current_ctx_act_q <= record_ctx_act;
      current_ctx_sign_q <= record_ctx_sign;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_first_q <= '0;
      current_last_q <= '0;
      current_restart_q <= '0;
    end else if (column_start) begin
      current_first_q <= record_first;
      current_last_q <= record_last;
      current_restart_q <= record_restart;
    end
  end

  // Issue one decision per cycle
  assign slot_z = {4'b0000, current_z_q[slot_q]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_stream <= '0;
      decision_bitplane <= '0;
      decision_bit <= 1'b0;
      decision_ctx_act <= '0;
      decision_ctx_sign <= '0;
      decision_first <= 1'b0;
      decision_last <= 1'b0;
      decision_restart <= 1'b0;
    end else begin
      decision_valid <= active_q;
      decision_stream <= slot_q;
      decision_bitplane <= bitplane_q;
      decision_bit <= slot_z[bitplane_q];
      decision_ctx_act <= current_ctx_act_q[slot_q];
      decision_ctx_sign <= current_ctx_sign_q[slot_q];
      decision_first <= active_q & current_first_q[slot_q] & (bitplane_q == 4'd11);
      decision_last <= active_q & current_last_q[slot_q] & (bitplane_q == 4'd0);
      decision_restart <= active_q & current_restart_q[slot_q] & (bitplane_q == 4'd11);
    end
  end

  // Publish the line being decided with its first decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coding_info <= '0;
    end else if (active_q && slot_q == '0 && bitplane_q == 4'd11 && current_first_q[0]) begin
      coding_info.frame_start <= entry_info_q[0].frame_start;
      coding_info.frame <= entry_info_q[0].frame;
      coding_info.line <= entry_info_q[0].line;
      coding_info.restart <= entry_restart_q[0];
    end
  end

  // Start the predictor on the oldest line it has not taken.
  // A line restarts a stream whose segment was lost since the last line start.
  assign start_index = entry_started_q[0];
  assign start = ~line_busy & ~line_start & entry_valid_q[start_index] & ~entry_started_q[start_index];
  assign restart_sample = loss_pending_q | stream_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 1'b0;
      line_row <= '0;
      line_fresh <= '0;
      loss_pending_q <= '0;
    end else begin
      line_start <= start;
      if (start) begin
        line_row <= entry_info_q[start_index].row;
        line_fresh <= restart_sample | {STREAMS{entry_info_q[start_index].frame_start}};
        loss_pending_q <= '0;
      end else begin
        loss_pending_q <= restart_sample;
      end
    end
  end

  // Update the line entries: start, retire the head, then append
  always_comb begin
    entry_valid_next = entry_valid_q;
    entry_started_next = entry_started_q;
    entry_info_next = entry_info_q;
    entry_restart_next = entry_restart_q;

    if (start) begin
      entry_started_next[start_index] = 1'b1;
      entry_restart_next[start_index] = restart_sample;
    end

    if (line_end) begin
      entry_valid_next[0] = entry_valid_next[1];
      entry_started_next[0] = entry_started_next[1];
      entry_info_next[0] = entry_info_next[1];
      entry_restart_next[0] = entry_restart_next[1];
      entry_valid_next[1] = 1'b0;
      entry_started_next[1] = 1'b0;
    end

    if (line_ready) begin
      if (!entry_valid_next[0]) begin
        entry_valid_next[0] = 1'b1;
        entry_started_next[0] = 1'b0;
        entry_info_next[0] = ready_info;
      end else begin
        entry_valid_next[1] = 1'b1;
        entry_started_next[1] = 1'b0;
        entry_info_next[1] = ready_info;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      entry_started_q <= '0;
      entry_info_q[0] <= '0;
      entry_info_q[1] <= '0;
      entry_restart_q[0] <= '0;
      entry_restart_q[1] <= '0;
    end else begin
      entry_valid_q <= entry_valid_next;
      entry_started_q <= entry_started_next;
      entry_info_q[0] <= entry_info_next[0];
      entry_info_q[1] <= entry_info_next[1];
      entry_restart_q[0] <= entry_restart_next[0];
      entry_restart_q[1] <= entry_restart_next[1];
    end
  end

  // Count the columns of the line being decided
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q <= '0;
    end else if (column_start) begin
      column_q <= record_first[0] ? 7'd0 : column_q + 7'd1;
    end
  end

  // Free the head line's rows once it decides column RELEASE_COLUMN.
  // Its last reads, of column 127, end before column 126 is taken, at most 127
  // cycles later, and a line that starts in a freed row writes column 127 of its
  // first stripe no sooner than that.
  assign head_released = active_q & (column_q >= 7'(RELEASE_COLUMN));

  // Report the rows of the lines held: a line in row k reads rows k, k-1 and k-2
  always_comb begin
    rows_next = '0;
    for (int e = 0; e < 2; e++) begin
      if (entry_valid_q[e] && !(e == 0 && head_released)) begin
        rows_next[entry_info_q[e].row] = 1'b1;
        rows_next[2'(entry_info_q[e].row - 2'd1)] = 1'b1;
        rows_next[2'(entry_info_q[e].row - 2'd2)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_in_use <= '0;
      lane_idle <= 1'b1;
    end else begin
      rows_in_use <= rows_next;
      lane_idle <= ~|entry_valid_next;
    end
  end

  // Check the line and column rules
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(line_ready && entry_valid_q[1] && !line_end))
    else $error("more than one line queued");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !column_start || record_first == '0 || &record_first)
    else $error("streams out of step at a line start");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !column_start || record_last == '0 || &record_last)
    else $error("streams out of step at a line end");
  // verilator lint_on SYNCASYNCNET

endmodule
