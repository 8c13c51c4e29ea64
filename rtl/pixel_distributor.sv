// Pixel distributor

module pixel_distributor
  import faujasite_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // pixel port
  input  logic [11:0]            pix_data,
  input  logic                   pix_valid,
  input  logic                   pix_line_start,
  input  logic                   pix_frame_start,

  // control from the lanes and the BIST controller
  input  logic [LANES-1:0][3:0]  rows_in_use,
  input  logic                   bist_running,

  // broadcast to the lanes
  output logic [LANES-1:0]       pixel_valid,
  output logic [11:0]            pixel_data,
  output logic [STREAM_BITS+6:0] pixel_address,
  output logic [1:0]             pixel_row,
  output logic                   line_done,
  output line_info_t             line_info,

  // status
  output logic                   short_line,
  output logic                   long_line,
  output logic                   row_busy,
  output logic                   bist_drop,
  output logic                   idle,
  output logic [7:0]             frame_number,
  output logic [11:0]            line_number
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [11:0]      input_data_q;
  logic             input_valid_q;
  logic             input_line_start_q;
  logic             input_frame_start_q;

  logic             discard_q;
  logic             bist_discard_q;
  logic             receiving_q;
  logic             complete_q;
  logic             frame_seen_q;
  logic             frame_pending_q;
  logic [10:0]      column_q;
  logic [1:0]       row_q;

  logic             line_start;
  logic             frame_start;
  logic             reopen;
  logic             discarding;
  logic             bist_discarding;
  logic [3:0]       busy_rows;
  logic             row_free;
  logic             accept;
  logic             taken;
  logic [10:0]      column;
  logic             last;
  logic [7:0]       frame_number_next;
  logic [11:0]      line_number_next;
  logic [LANE_BITS-1:0] lane;

  // Register the pixel port at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data_q <= '0;
      input_valid_q <= 1'b0;
      input_line_start_q <= 1'b0;
      input_frame_start_q <= 1'b0;
    end else begin
      input_data_q <= pix_data;
      input_valid_q <= pix_valid;
      input_line_start_q <= pix_line_start;
      input_frame_start_q <= pix_frame_start;
    end
  end

  // Decode line and frame starts
  assign line_start = input_valid_q & input_line_start_q;
  assign frame_start = line_start & input_frame_start_q;

  // Drop lines during BIST and until the next frame start after it
  assign reopen = frame_start & ~bist_running;
  assign discarding = bist_running | (discard_q & ~reopen);
  assign bist_discarding = bist_running | (bist_discard_q & ~reopen);

  // Check the ring row against the lanes
  always_comb begin
    busy_rows = '0;
    for (int l = 0; l < LANES; l++) begin
      busy_rows = busy_rows | rows_in_use[l];
    end
  end

  assign row_free = ~busy_rows[row_q];
  assign accept = line_start & ~discarding & row_free;

  // Count columns of an accepted line
  assign taken = accept | (input_valid_q & receiving_q & ~line_start & ~bist_running);
  assign column = accept ? 11'd0 : column_q;
  assign last = taken & (column == 11'd2047);
  assign lane = column[7 +: LANE_BITS];

  // Number frames and lines
  always_comb begin
    frame_number_next = frame_number;
    line_number_next = line_number;
    if (frame_start) begin
      frame_number_next = frame_seen_q ? frame_number + 8'd1 : 8'd0;
      line_number_next = 12'd0;
    end else if (line_start) begin
      line_number_next = line_number + 12'd1;
    end
  end

  // Track the line being received
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_q <= 1'b1;
      bist_discard_q <= 1'b0;
      receiving_q <= 1'b0;
      complete_q <= 1'b0;
      frame_seen_q <= 1'b0;
      frame_pending_q <= 1'b0;
      column_q <= '0;
      row_q <= '0;
      frame_number <= '0;
      line_number <= '0;
    end else begin
      discard_q <= discarding;
      bist_discard_q <= bist_discarding;
      receiving_q <= (accept | (receiving_q & ~line_start)) & ~last & ~bist_running;
      complete_q <= last | (complete_q & ~input_valid_q);
      frame_seen_q <= frame_seen_q | frame_start;
      frame_number <= frame_number_next;
      line_number <= line_number_next;
      if (taken) begin
        column_q <= column + 11'd1;
      end
      if (last) begin
        row_q <= row_q + 2'd1;
      end
      if (last) begin
        frame_pending_q <= 1'b0;
      end else if (frame_start) begin
        frame_pending_q <= 1'b1;
      end
    end
  end

  // Hold the line's identity from its first pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_info <= '0;
    end else if (accept) begin
      line_info.frame_start <= frame_start | frame_pending_q;
      line_info.frame <= frame_number_next;
      line_info.line <= line_number_next;
      line_info.row <= row_q;
    end
  end

  // Broadcast the pixel to its lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= '0;
      pixel_data <= '0;
      pixel_address <= '0;
      pixel_row <= '0;
      line_done <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        pixel_valid[l] <= taken & (lane == LANE_BITS'(l));
      end
      pixel_data <= input_data_q;
      pixel_address <= {column[10 : 7 + LANE_BITS], column[6:0]};
      pixel_row <= row_q;
      line_done <= last;
    end
  end

  // Report status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_line <= 1'b0;
      long_line <= 1'b0;
      row_busy <= 1'b0;
      bist_drop <= 1'b0;
      idle <= 1'b1;
    end else begin
      short_line <= line_start & receiving_q & ~bist_running;
      long_line <= input_valid_q & complete_q & ~line_start;
      row_busy <= line_start & ~discarding & ~row_free;
      bist_drop <= (line_start & bist_discarding) | (receiving_q & bist_running);
      idle <= ~receiving_q & ~taken;
    end
  end

endmodule
