// Lane line buffer

module line_buffer
  import faujasite_pkg::*;
(
  input  logic                     clk,
  input  logic                     macro_clk,
  input  logic                     rst_n,
  input  logic                     scan_enable,

  // pixels from the distributor
  input  logic                     pixel_valid,
  input  logic [11:0]              pixel_data,
  input  logic [STREAM_BITS+6:0]   pixel_address,
  input  logic [1:0]               pixel_row,
  input  logic                     line_done,
  input  line_info_t               line_info,

  // predictor column reads
  input  logic                     read_valid,
  input  logic [STREAM_BITS+6:0]   read_address,
  output logic [63:0]              read_data,
  output logic                     read_data_valid,

  // predictor write-back
  input  logic                     wb_valid,
  input  logic [STREAM_BITS+6:0]   wb_address,
  input  logic [1:0]               wb_row,
  input  logic [3:0]               wb_bits,

  // lane control
  output logic                     line_ready,
  output line_info_t               ready_info,
  output logic                     idle,

  // BIST bus
  input  logic                     bist_guard,
  input  logic                     bist_active,
  input  logic                     bist_men,
  input  logic                     bist_wen,
  input  logic                     bist_ren,
  input  logic                     bist_port_b,
  input  logic [8:0]               bist_address,
  input  logic                     bist_data,
  input  logic                     bist_compare,
  input  logic                     bist_expect,
  input  logic                     bist_clear,
  output logic [BUFFER_MACROS-1:0] bist_fail_flags
);

  localparam int QUEUE_DEPTH = 32;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int BANK_BITS = (BUFFER_MACROS > 1) ? $clog2(BUFFER_MACROS) : 1;
  localparam int ADDRESS_BITS = STREAM_BITS + 7;

  typedef struct packed {
    logic [11:0]             data;
    logic [ADDRESS_BITS-1:0] address;
    logic [1:0]              row;
  } queue_entry_t;

  queue_entry_t            queue_q [QUEUE_DEPTH];
  logic [POINTER_BITS:0]   write_pointer_q;
  logic [POINTER_BITS:0]   read_pointer_q;
  logic [POINTER_BITS:0]   write_pointer_next;
  logic                    queue_empty;
  logic                    queue_full;
  logic [11:0]             head_data_q;
  logic [ADDRESS_BITS-1:0] head_address_q;
  logic [3:0]              head_rows_q;
  logic                    head_valid_q;
  logic [POINTER_BITS:0]   read_pointer_next;
  logic [POINTER_BITS-1:0] head_index;
  queue_entry_t            head_next;
  logic                    queue_write;

  logic                    pending_q;
  logic [POINTER_BITS:0]   pending_pointer_q;
  line_info_t              pending_info_q;

  logic                    ram_enable;
  logic                    ram_write;
  logic [ADDRESS_BITS-1:0] ram_address;
  logic [BANK_BITS-1:0]    ram_bank;
  logic [63:0]             ram_write_data;
  logic [63:0]             ram_write_mask;
  logic [63:0]             ram_read_data [BUFFER_MACROS];
  logic [63:0]             read_data_q [BUFFER_MACROS];
  logic [1:0]              read_issued_q;
  logic [BANK_BITS-1:0]    read_bank_q [2];

  // Queue pointers and state
  assign queue_empty = (write_pointer_q == read_pointer_q);
  assign queue_full = (write_pointer_q[POINTER_BITS] != read_pointer_q[POINTER_BITS]) &&
                      (write_pointer_q[POINTER_BITS-1:0] == read_pointer_q[POINTER_BITS-1:0]);
  assign write_pointer_next = write_pointer_q + (POINTER_BITS + 1)'(pixel_valid);
  assign read_pointer_next = read_pointer_q + (POINTER_BITS + 1)'(queue_write);

  // Predictor accesses first, queued pixels in the free cycles
  assign queue_write = ~read_valid & ~wb_valid & head_valid_q;

  // Store incoming pixels
  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      queue_q[write_pointer_q[POINTER_BITS-1:0]] <= '{data: pixel_data, address: pixel_address, row: pixel_row};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_next;
      read_pointer_q <= read_pointer_next;
    end
  end

  // Fetch the next head a cycle ahead
  // The macro inputs then come from these flops through the access select alone.
  // A pixel written into the slot that becomes the head passes straight in.
  assign head_index = read_pointer_next[POINTER_BITS-1:0];

  always_comb begin
    head_next = queue_q[head_index];
    if (pixel_valid && write_pointer_q[POINTER_BITS-1:0] == head_index) begin
      head_next = '{data: pixel_data, address: pixel_address, row: pixel_row};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data_q <= '0;
      head_address_q <= '0;
      head_rows_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      head_data_q <= head_next.data;
      head_address_q <= head_next.address;
      head_valid_q <= write_pointer_next != read_pointer_next;
      for (int r = 0; r < 4; r++) begin
        head_rows_q[r] <= head_next.row == 2'(r);
      end
    end
  end

  // Select the macro access
  always_comb begin
    ram_enable = read_valid | wb_valid | queue_write;
    ram_write = ~read_valid;
    ram_address = head_address_q;
    ram_write_data = {4{4'b0000, head_data_q}};
    ram_write_mask = '0;
    // Decode the row slot with constant part-selects. Synthesis read the
    // variable part-select as an empty mask for row 1.
    if (read_valid) begin
      ram_address = read_address;
    end else if (wb_valid) begin
      ram_address = wb_address;
      ram_write_data = {4{wb_bits, 12'h000}};
      for (int r = 0; r < 4; r++) begin
        if (wb_row == 2'(r)) begin
          ram_write_mask[16 * r +: 16] = 16'hF000;
        end
      end
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (head_rows_q[r]) begin
          ram_write_mask[16 * r +: 16] = 16'h0FFF;
        end
      end
    end
  end

  // Stream s lives in bank s div 4, so the bank is the address above bit 8
  assign ram_bank = BANK_BITS'(ram_address >> 9);

  for (genvar m = 0; m < BUFFER_MACROS; m++) begin : u_ram_bank
    sram_1p_512x64 u_ram (
      .clk(clk),
      .macro_clk(macro_clk),
      .rst_n(rst_n),
      .scan_enable(scan_enable),
      .enable(ram_enable && ram_bank == BANK_BITS'(m)),
      .write(ram_write),
      .address(ram_address[8:0]),
      .write_data(ram_write_data),
      .write_mask(ram_write_mask),
      .read_data(ram_read_data[m]),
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
      .bist_fail_flag(bist_fail_flags[m])
    );

    // Capture DOUT at the macro every cycle, since an enable mux would eat into the read path.
    always_ff @(posedge clk) begin
      read_data_q[m] <= ram_read_data[m];
    end
  end

  // Track the bank and timing of each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= '0;
      read_bank_q[0] <= '0;
      read_bank_q[1] <= '0;
    end else begin
      read_issued_q <= {read_issued_q[0], read_valid};
      read_bank_q[0] <= ram_bank;
      read_bank_q[1] <= read_bank_q[0];
    end
  end

  assign read_data = read_data_q[read_bank_q[1]];
  assign read_data_valid = read_issued_q[1];

  // Mark the queue position of a completed line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      pending_pointer_q <= '0;
      pending_info_q <= '0;
      line_ready <= 1'b0;
      ready_info <= '0;
    end else begin
      line_ready <= 1'b0;
      if (line_done) begin
        pending_q <= 1'b1;
        pending_pointer_q <= write_pointer_next;
        pending_info_q <= line_info;
      end else if (pending_q && read_pointer_q == pending_pointer_q) begin
        pending_q <= 1'b0;
        line_ready <= 1'b1;
        ready_info <= pending_info_q;
      end
    end
  end

  assign idle = queue_empty & ~pending_q;

  // Check the queue depth and the access rules
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pixel_valid && queue_full && !queue_write))
    else $error("line buffer queue overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(line_done && pending_q))
    else $error("line completed before the previous one was written");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_valid && wb_valid))
    else $error("predictor read and write-back in one cycle");
  // verilator lint_on SYNCASYNCNET

endmodule
