// Register block

module register_block
  import faujasite_pkg::LANES;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              both_rst_n,

  // handshake with the reg_clk side
  input  logic              request,
  input  logic              request_write,
  input  logic [7:0]        request_address,
  input  logic [31:0]       request_write_data,
  output logic              acknowledge,
  output logic [31:0]       read_data,

  // status events
  input  logic              short_line,
  input  logic              long_line,
  input  logic              row_busy,
  input  logic              bist_drop,
  input  logic [LANES-1:0]  segment_lost,
  input  logic [LANES-1:0]  segment_discarded,

  // state of the compressor
  input  logic [7:0]        frame,
  input  logic [11:0]       line,
  input  logic              distributor_idle,
  input  logic [LANES-1:0]  lane_idle,
  input  logic              merger_idle,

  // memory BIST
  output logic              bist_start,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic [15:0]       bist_map
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_BIST = 8'h0C;
  localparam logic [7:0] ADDRESS_BIST_MAP = 8'h10;
  localparam logic [7:0] ADDRESS_FRAME = 8'h14;
  localparam logic [7:0] ADDRESS_LOST_COUNT = 8'h18;
  localparam logic [7:0] ADDRESS_IDLE = 8'h1C;
  // Every release that software must tell apart raises the revision, ID[15:8].
  localparam logic [7:0] REVISION = 8'h02;
  localparam logic [31:0] ID_VALUE = {16'hFA05, REVISION, 8'(LANES)};
  localparam int COUNT_BITS = $clog2(2 * LANES + 1);

  logic                  request_synced;
  logic [1:0]            request_delay_q;
  logic                  request_seen;
  logic                  take;
  logic                  write_access;
  logic [31:0]           read_value;
  logic [31:0]           scratch_q;
  logic [6:0]            status_q;
  logic [6:0]            status_events;
  logic [6:0]            status_clear;
  logic [15:0]           lost_count_q;
  logic [COUNT_BITS-1:0] lost_events;
  logic [16:0]           lost_sum;
  logic                  lost_clear;
  logic                  idle_q;
  logic                  start_request;
  logic                  start_refused_q;

  // synchronize the request
  synchronizer #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(both_rst_n),
    .d(request),
    .q(request_synced)
  );

  // Delay the request behind the core reset
  // The core reset asserts two clk edges after the rst_n pin falls, so the
  // take sees that pin two edges late. Two more edges on the request make
  // sure that a request which reached the synchronizer output after rst_n
  // fell is never taken before the reset, even when the reset synchronizer
  // resolves late.
  always_ff @(posedge clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      request_delay_q <= '0;
    end else begin
      request_delay_q <= {request_delay_q[0], request_synced};
    end
  end

  assign request_seen = request_delay_q[1];

  // take a request
  assign take = request_seen && !acknowledge && rst_n;
  assign write_access = take && request_write;

  // select read data
  always_comb begin
    case (request_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_SCRATCH: read_value = scratch_q;
      ADDRESS_STATUS: read_value = {25'd0, status_q};
      ADDRESS_BIST: read_value = {29'd0, bist_fail, bist_done, bist_running};
      ADDRESS_BIST_MAP: read_value = {16'd0, bist_map};
      ADDRESS_FRAME: read_value = {4'd0, line, 8'd0, frame};
      ADDRESS_LOST_COUNT: read_value = {16'd0, lost_count_q};
      ADDRESS_IDLE: read_value = {31'd0, idle_q};
      default: read_value = '0;
    endcase
  end

  // The acknowledge doubles as the taken flag. It and the read data survive a core reset alone, so that a taken access completes once and only once.
  always_ff @(posedge clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      acknowledge <= 1'b0;
      read_data <= '0;
    end else if (take) begin
      acknowledge <= 1'b1;
      read_data <= read_value;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // write SCRATCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else if (write_access && (request_address == ADDRESS_SCRATCH)) begin
      scratch_q <= request_write_data;
    end
  end

  // start or refuse BIST
  assign start_request = write_access && (request_address == ADDRESS_BIST) && request_write_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      start_refused_q <= 1'b0;
    end else begin
      bist_start <= start_request && idle_q && !bist_running;
      start_refused_q <= start_request && !(idle_q && !bist_running);
    end
  end

  // collect status events
  assign status_events = {start_refused_q, |segment_discarded, |segment_lost, bist_drop, row_busy, long_line, short_line};
  assign status_clear = (write_access && (request_address == ADDRESS_STATUS)) ? request_write_data[6:0] : 7'd0;

  // An event in the cycle of a clearing write leaves its bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_events;
    end
  end

  // count lost and discarded segments
  always_comb begin
    lost_events = '0;
    for (int l = 0; l < LANES; l++) begin
      lost_events = lost_events + COUNT_BITS'(segment_lost[l]) + COUNT_BITS'(segment_discarded[l]);
    end
  end

  assign lost_sum = {1'b0, lost_count_q} + 17'(lost_events);

  // A write of any data to LOST_COUNT returns the count that it replaces
  // (read_data takes read_value on every access) and restarts the count from
  // the losses of its own cycle, so that none goes uncounted.
  assign lost_clear = write_access && (request_address == ADDRESS_LOST_COUNT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count_q <= '0;
    end else if (lost_clear) begin
      lost_count_q <= 16'(lost_events);
    end else if (lost_sum[16]) begin
      lost_count_q <= '1;
    end else begin
      lost_count_q <= lost_sum[15:0];
    end
  end

  // register idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= distributor_idle && (&lane_idle) && merger_idle;
    end
  end

endmodule
