// Output merger

module output_merger
  import faujasite_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // lane FIFOs
  input  logic [LANES-1:0][STREAMS-1:0]          descriptor_valid,
  input  descriptor_t [LANES-1:0][STREAMS-1:0]   descriptor,
  output logic [LANES-1:0][STREAMS-1:0]          descriptor_pop,
  output logic [LANES-1:0]                       read_request,
  output logic [STREAM_BITS-1:0]                 read_stream,
  input  logic [LANES-1:0][31:0]                 read_data,
  input  logic [LANES-1:0]                       read_data_valid,

  // east pins
  output logic [31:0]                            out_data,
  output logic                                   out_valid,
  input  logic                                   out_ready,

  output logic                                   idle
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  // A read lands in the word queue four cycles after its issue, and its entry
  // is counted from the issue to the pop, five cycles in all. Six entries keep
  // one word a cycle moving.
  localparam int READ_CYCLES = 4;
  localparam int QUEUE_DEPTH = 6;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef enum logic [1:0] {
    VISIT,
    SELECT,
    LOOK
  } look_state_t;

  typedef enum logic [1:0] {
    EMPTY,
    HEADER_0,
    HEADER_1,
    DATA
  } send_state_t;

  look_state_t             look_state_q;
  logic [3:0]              look_stripe_q;
  logic [LANE_BITS-1:0]    look_lane;
  logic [STREAM_BITS-1:0]  look_stream;
  logic [LANES-1:0]        lane_found_q;
  descriptor_t [LANES-1:0] lane_descriptor_q;
  logic                    found_q;
  descriptor_t             selected_q;
  logic [31:0]             header_0;
  logic [31:0]             header_1;

  send_state_t             send_state_q;
  logic [3:0]              send_stripe_q;
  logic [LANE_BITS-1:0]    send_lane;
  logic [STREAM_BITS-1:0]  send_stream;
  logic [31:0]             header_0_q;
  logic [31:0]             header_1_q;
  logic [7:0]              remaining_q;
  logic                    credit;
  logic                    header_issue;
  logic                    issue;
  logic                    last_issue;
  logic                    headers_free;
  logic                    capture;

  logic [2:0]              outstanding_q;
  logic [READ_CYCLES-1:0]  header_flight_q;
  logic [READ_CYCLES-1:0]  second_flight_q;
  logic                    header_push;
  logic [31:0]             header_word;
  logic                    returned_q;
  logic [31:0]             returned_data;
  logic [31:0]             returned_data_q;
  logic                    queue_push;
  logic [31:0]             queue_word;
  logic                    queue_pop;
  logic [QUEUE_BITS:0]     queue_count_q;
  logic                    skid_ready;

  assign look_lane = LANE_BITS'(look_stripe_q % 4'(LANES));
  assign look_stream = STREAM_BITS'(look_stripe_q / 4'(LANES));
  assign send_lane = LANE_BITS'(send_stripe_q % 4'(LANES));
  assign send_stream = STREAM_BITS'(send_stripe_q / 4'(LANES));

  // Sample the looked-up stripe's descriptor in two steps
  // The descriptors come from flops in the lanes across the die, so the stream
  // select and the lane select are registered apart. VISIT and SELECT cover
  // the two steps before LOOK reads found_q.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_found_q <= '0;
      lane_descriptor_q <= '0;
      found_q <= 1'b0;
      selected_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_found_q[l] <= descriptor_valid[l][look_stream];
        lane_descriptor_q[l] <= descriptor[l][look_stream];
      end
      found_q <= lane_found_q[look_lane];
      selected_q <= lane_descriptor_q[look_lane];
    end
  end

  // Build the header words
  assign header_0 = {SYNC_PATTERN, look_stripe_q, selected_q.frame_start, selected_q.restart, selected_q.lost, 1'b0,
                     selected_q.length_words};
  assign header_1[31:8] = {selected_q.frame, selected_q.line, selected_q.pad_bytes, 2'b00};
  assign header_1[7:0] = crc8({header_0, header_1[31:8]});

  function automatic logic [7:0] crc8(input logic [55:0] message);
    logic [7:0] crc;
    crc = '0;
    for (int i = 55; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ message[i]) ? CRC_POLYNOMIAL : 8'h00);
    end
    return crc;
  endfunction

  // Words in flight never exceed the queue, so every word has room when it lands
  assign credit = (32'(queue_count_q) + 32'(outstanding_q)) < QUEUE_DEPTH;
  assign header_issue = credit && (send_state_q == HEADER_0 || send_state_q == HEADER_1);
  assign issue = credit && (send_state_q == DATA);
  assign last_issue = (issue && remaining_q == 8'd1) || (header_issue && send_state_q == HEADER_1 && remaining_q == '0);

  // A header word is read from header_0_q or header_1_q when it lands, so the
  // next segment may load them only after the last header in flight has landed.
  assign headers_free = header_flight_q[READ_CYCLES-2:0] == '0;
  assign capture = (look_state_q == LOOK) && found_q && headers_free
                   && (send_state_q == EMPTY || (issue && remaining_q == 8'd1));

  // Look up stripes in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_state_q <= VISIT;
      look_stripe_q <= '0;
    end else begin
      case (look_state_q)
        VISIT: begin
          look_state_q <= SELECT;
        end
        SELECT: begin
          look_state_q <= LOOK;
        end
        LOOK: begin
          if (capture) begin
            look_stripe_q <= look_stripe_q + 1'b1;
            look_state_q <= VISIT;
          end
        end
        default: begin
          look_state_q <= VISIT;
        end
      endcase
    end
  end

  // Send the captured segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state_q <= EMPTY;
      send_stripe_q <= '0;
      header_0_q <= '0;
      header_1_q <= '0;
      remaining_q <= '0;
    end else begin
      case (send_state_q)
        HEADER_0: begin
          if (header_issue) begin
            send_state_q <= HEADER_1;
          end
        end
        HEADER_1: begin
          if (header_issue) begin
            send_state_q <= (remaining_q == '0) ? EMPTY : DATA;
          end
        end
        DATA: begin
          if (issue) begin
            remaining_q <= remaining_q - 1'b1;
            if (remaining_q == 8'd1) begin
              send_state_q <= EMPTY;
            end
          end
        end
        default: begin
        end
      endcase
      if (capture) begin
        send_stripe_q <= look_stripe_q;
        header_0_q <= header_0;
        header_1_q <= header_1;
        remaining_q <= selected_q.length_words;
        send_state_q <= HEADER_0;
      end
    end
  end

  // Pop the descriptor with the segment's last read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_pop <= '0;
    end else begin
      descriptor_pop <= '0;
      if (last_issue) begin
        descriptor_pop[send_lane][send_stream] <= 1'b1;
      end
    end
  end

  // Request words from the lane FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= '0;
      read_stream <= '0;
    end else begin
      read_request <= '0;
      if (issue) begin
        read_request[send_lane] <= 1'b1;
      end
      read_stream <= send_stream;
    end
  end

  // Take read data from whichever lane returns it
  // The reads of two segments can be in flight together, so the lane is
  // chosen by read_data_valid and not by the segment being sent.
  always_comb begin
    returned_data = '0;
    for (int l = 0; l < LANES; l++) begin
      returned_data = returned_data | (read_data[l] & {32{read_data_valid[l]}});
    end
  end

  // Pass headers along beside the reads, so that every word lands in issue order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      header_flight_q <= '0;
      second_flight_q <= '0;
      returned_q <= 1'b0;
      returned_data_q <= '0;
    end else begin
      header_flight_q <= {header_flight_q[READ_CYCLES-2:0], header_issue};
      second_flight_q <= {second_flight_q[READ_CYCLES-2:0], send_state_q == HEADER_1};
      returned_q <= |read_data_valid;
      returned_data_q <= returned_data;
      outstanding_q <= outstanding_q + 3'(issue || header_issue) - 3'(queue_push);
    end
  end

  assign header_push = header_flight_q[READ_CYCLES-1];
  assign header_word = second_flight_q[READ_CYCLES-1] ? header_1_q : header_0_q;

  // Word queue ahead of the skid buffer
  logic [31:0]           queue_q [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write_q;
  logic [QUEUE_BITS-1:0] queue_read_q;

  assign queue_push = header_push || returned_q;
  assign queue_word = returned_q ? returned_data_q : header_word;
  assign queue_pop = (queue_count_q != '0) && skid_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_q[i] <= '0;
      end
    end else begin
      if (queue_push) begin
        queue_q[queue_write_q] <= queue_word;
        queue_write_q <= (queue_write_q == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_write_q + 1'b1;
      end
      if (queue_pop) begin
        queue_read_q <= (queue_read_q == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_read_q + 1'b1;
      end
      queue_count_q <= queue_count_q + (QUEUE_BITS + 1)'(queue_push) - (QUEUE_BITS + 1)'(queue_pop);
    end
  end

  // Skid buffer at the east pins
  // out_ready arrives late, so it only selects between two next values that
  // are prepared from flops: one for a taken word and one for a held word.
  logic        skid_valid_q;
  logic [31:0] skid_data_q;
  logic [31:0] head_word;
  logic        load_valid;
  logic [31:0] load_data;
  logic        held_valid;
  logic [31:0] held_data;
  logic        held_skid_valid;

  // Read the head entry without indexing past the sixth
  always_comb begin
    head_word = queue_q[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_read_q == QUEUE_BITS'(i)) begin
        head_word = queue_q[i];
      end
    end
  end

  assign skid_ready = !skid_valid_q;
  assign load_valid = skid_valid_q || queue_pop;
  assign load_data = skid_valid_q ? skid_data_q : head_word;
  assign held_valid = out_valid || load_valid;
  assign held_data = out_valid ? out_data : load_data;
  assign held_skid_valid = out_valid && load_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      skid_valid_q <= 1'b0;
    end else begin
      out_valid <= out_ready ? load_valid : held_valid;
      out_data <= out_ready ? load_data : held_data;
      skid_valid_q <= out_ready ? 1'b0 : held_skid_valid;
    end
  end

  // Load the skid word while it is empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_q <= '0;
    end else if (!skid_valid_q) begin
      skid_data_q <= head_word;
    end
  end

  assign idle = (look_state_q == LOOK) && !found_q && (send_state_q == EMPTY) && (queue_count_q == '0)
              && (outstanding_q == '0) && !out_valid && !skid_valid_q;

  // Checks
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(queue_push && !queue_pop) || queue_count_q < (QUEUE_BITS + 1)'(QUEUE_DEPTH))
    else $error("output_merger: word queue overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(returned_q && header_push))
    else $error("output_merger: header and read data meet");

endmodule
