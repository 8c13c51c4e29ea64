// Ring row check for mutant 29

module rows_check
  import faujasite_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // pixel port and the other lane
  input  logic [11:0]            pix_data,
  input  logic                   pix_valid,
  input  logic                   pix_line_start,
  input  logic                   pix_frame_start,
  input  logic                   bist_running,
  input  logic [3:0]             other_rows,

  // merger side and BIST bus of lane 0
  input  logic [STREAMS-1:0]     descriptor_pop,
  input  logic                   read_request,
  input  logic [STREAM_BITS-1:0] read_stream,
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
  input  logic                   bist_clear_valid
);

  logic [LANES-1:0]       pixel_valid;
  logic [11:0]            pixel_data;
  logic [STREAM_BITS+6:0] pixel_address;
  logic [1:0]             pixel_row;
  logic                   line_done;
  line_info_t             line_info;
  logic [3:0]             rows_in_use;

  // The other lane's rows are free, which covers every lane 1.
  pixel_distributor u_distributor (
    .clk(clk),
    .rst_n(rst_n),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_line_start(pix_line_start),
    .pix_frame_start(pix_frame_start),
    .rows_in_use({other_rows, rows_in_use}),
    .bist_running(bist_running),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pixel_address(pixel_address),
    .pixel_row(pixel_row),
    .line_done(line_done),
    .line_info(line_info),
    .short_line(),
    .long_line(),
    .row_busy(),
    .bist_drop(),
    .idle(),
    .frame_number(),
    .line_number()
  );

  // Clock every group of the lane on one edge, as in func.
  lane #(
    .LANE(0)
  ) u_lane (
    .clk_a(clk),
    .clk_b(clk),
    .macro_clk(clk),
    .rst_n(rst_n),
    .scan_enable(1'b0),
    .pixel_valid(pixel_valid[0]),
    .pixel_data(pixel_data),
    .pixel_address(pixel_address),
    .pixel_row(pixel_row),
    .line_done(line_done),
    .line_info(line_info),
    .rows_in_use(rows_in_use),
    .lane_idle(),
    .descriptor_valid(),
    .descriptor(),
    .descriptor_pop(descriptor_pop),
    .read_request(read_request),
    .read_stream(read_stream),
    .read_data(),
    .read_data_valid(),
    .segment_lost(),
    .segment_discarded(),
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
    .bist_fail_flags()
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

  // Take the predictor's record rules as proved by the release task
  logic [6:0] column_q;
  logic       taken_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q <= 7'd127;
      taken_q <= 1'b0;
    end else if (u_lane.record_pop) begin
      column_q <= column_q + 7'd1;
      taken_q <= 1'b1;
    end
  end

  always_comb begin
    if (rst_n) begin
      assume (!u_lane.record_pop || (u_lane.record_first == {STREAMS{column_q == 7'd127}}
                                     && u_lane.record_last == {STREAMS{column_q == 7'd126}}));
    end
    if (rst_n && u_lane.u_sequencer.active_q && u_lane.u_sequencer.round_end && u_lane.u_sequencer.bitplane_q == 4'd0
        && !u_lane.u_sequencer.current_last_q[STREAMS-1]) begin
      assume (&u_lane.record_valid);
    end
  end

  // Take the line buffer's hand-over as given, which is not proved here.
  // A completed line reaches the sequencer before the next line's last pixel.
  always_comb begin
    if (rst_n && u_distributor.receiving_q && u_distributor.column_q == 11'd2047) begin
      assume (!u_lane.u_line_buffer.pending_q && !u_lane.u_line_buffer.line_ready);
    end
  end

  // Shadow the mutant's rows, which leave out each line's row - 1.
  // The variant leaves out row - 2 instead.
`ifdef BAD_VARIANT
  localparam logic [1:0] KEPT_OFFSET = 2'd1;
`else
  localparam logic [1:0] KEPT_OFFSET = 2'd2;
`endif

  logic [3:0] mutant_rows_next;
  logic [3:0] mutant_rows_q;

  always_comb begin
    mutant_rows_next = '0;
    for (int e = 0; e < 2; e++) begin
      if (u_lane.u_sequencer.entry_valid_q[e] && !(e == 0 && u_lane.u_sequencer.head_released)) begin
        mutant_rows_next[u_lane.u_sequencer.entry_info_q[e].row] = 1'b1;
        mutant_rows_next[2'(u_lane.u_sequencer.entry_info_q[e].row - KEPT_OFFSET)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_rows_q <= '0;
    end else begin
      mutant_rows_q <= mutant_rows_next;
    end
  end

  // Sequencer lemmas
  logic [1:0] row;
  logic       released;

  assign row = u_distributor.row_q;
  assign released = u_lane.u_sequencer.head_released;

  always_comb begin
    if (rst_n) begin
      bitplane_range: assert (u_lane.u_sequencer.bitplane_q <= 4'd11);
      untaken: assert (taken_q || (!u_lane.u_sequencer.active_q && column_q == 7'd127
                                   && u_lane.u_sequencer.current_last_q == '0));
      current_last: assert (!taken_q || u_lane.u_sequencer.current_last_q == {STREAMS{column_q == 7'd127}});
      column_count: assert (!taken_q || u_lane.u_sequencer.column_q == column_q);
      entries_packed: assert (u_lane.u_sequencer.entry_valid_q[0] || !u_lane.u_sequencer.entry_valid_q[1]);
    end
  end

  // Hand-over lemmas: a line reaches the lane with the row just completed.
  always_comb begin
    if (rst_n) begin
      receiving_row: assert (!u_distributor.receiving_q || u_distributor.line_info.row == row);
      done_row: assert (!u_distributor.line_done || u_distributor.line_info.row == 2'(row - 2'd1));
      pending_row: assert (!u_lane.u_line_buffer.pending_q || u_lane.u_line_buffer.pending_info_q.row == 2'(row - 2'd1));
      ready_row: assert (!u_lane.u_line_buffer.line_ready || u_lane.u_line_buffer.ready_info.row == 2'(row - 2'd1));
    end
  end

  // Row lemmas
  // A line three behind the next row is released, and so is a line two
  // behind while the next line is received.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_comb begin
      if (rst_n && u_lane.u_sequencer.entry_valid_q[e]) begin
        if (u_lane.u_sequencer.entry_info_q[e].row == 2'(row + 2'd1)) begin
          three_behind: assert (e == 0 && released);
        end
        if (u_distributor.receiving_q && u_lane.u_sequencer.entry_info_q[e].row == 2'(row + 2'd2)) begin
          two_behind: assert (e == 0 && released);
        end
      end
    end
  end

  // Compare the rows at the distributor's row, the only bit that it reads
  always_comb begin
    if (rst_n) begin
      row_equal: assert (rows_in_use[row] == mutant_rows_q[row]);
    end
  end

endmodule
