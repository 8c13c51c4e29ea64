// Faujasite-LIC top

module faujasite
  import faujasite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // pixel input
  input  logic [11:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_line_start,
  input  logic        pix_frame_start,

  // coded output
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic        bist_done,
  output logic        bist_fail
);

  // group clock of each common unit
  localparam int DISTRIBUTOR_GROUP = 3;
  localparam int MERGER_GROUP = 1;
  localparam int REGISTER_GROUP = 3;
  localparam int BIST_GROUP = 3;

  // Give each lane 4 / LANES group clocks, the front end on the first and the back end on the last.
  localparam int LANE_GROUPS = 4 / LANES;

  // fail map, bit STREAMS * lane + macro
  localparam int MACROS = 16;

  // clocks and resets
  logic       scan_enable;
  logic [3:0] group_clk;
  logic       reg_side_clk;
  logic       core_rst_n;
  logic       reg_side_rst_n;
  logic       both_rst_n;

  // distributor
  logic [LANES-1:0][3:0] rows_in_use;
  logic [LANES-1:0]      pixel_valid;
  logic [11:0]           pixel_data;
  logic [STREAM_BITS+6:0] pixel_address;
  logic [1:0]            pixel_row;
  logic                  line_done;
  line_info_t            line_info;
  logic                  short_line;
  logic                  long_line;
  logic                  row_busy;
  logic                  bist_drop;
  logic                  distributor_idle;
  logic [7:0]            frame_number;
  logic [11:0]           line_number;

  // lanes and merger
  logic [LANES-1:0]                      lane_idle;
  logic [LANES-1:0][STREAMS-1:0]         descriptor_valid;
  descriptor_t [LANES-1:0][STREAMS-1:0]  descriptor;
  logic [LANES-1:0][STREAMS-1:0]         descriptor_pop;
  logic [LANES-1:0]                      read_request;
  logic [STREAM_BITS-1:0]                read_stream;
  logic [LANES-1:0][31:0]                read_data;
  logic [LANES-1:0]                      read_data_valid;
  logic [LANES-1:0]                      segment_lost;
  logic [LANES-1:0]                      segment_discarded;
  logic                                  merger_idle;

  // register crossing
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] register_read_data;

  // memory BIST
  logic                          bist_start;
  logic                          bist_running;
  logic                          bist_finished;
  logic                          bist_failed;
  logic [MACROS-1:0]             bist_map;
  logic                          bist_clear_valid;
  logic                          bist_guard;
  logic                          bist_active;
  logic                          bist_men;
  logic                          bist_wen;
  logic                          bist_ren;
  logic                          bist_port_b;
  logic [8:0]                    bist_address;
  logic                          bist_data;
  logic                          bist_compare;
  logic                          bist_expect;
  logic                          bist_clear;
  logic [LANES-1:0][LANE_MACROS-1:0] lane_fail_flags;
  logic [MACROS-1:0]             bist_fail_flags;

  clock_control u_clock_control (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_enable(scan_enable),
    .group_clk(group_clk),
    .reg_side_clk(reg_side_clk),
    .core_rst_n(core_rst_n),
    .reg_side_rst_n(reg_side_rst_n),
    .both_rst_n(both_rst_n)
  );

  pixel_distributor u_pixel_distributor (
    .clk(group_clk[DISTRIBUTOR_GROUP]),
    .rst_n(core_rst_n),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_line_start(pix_line_start),
    .pix_frame_start(pix_frame_start),
    .rows_in_use(rows_in_use),
    .bist_running(bist_running),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pixel_address(pixel_address),
    .pixel_row(pixel_row),
    .line_done(line_done),
    .line_info(line_info),
    .short_line(short_line),
    .long_line(long_line),
    .row_busy(row_busy),
    .bist_drop(bist_drop),
    .idle(distributor_idle),
    .frame_number(frame_number),
    .line_number(line_number)
  );

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    lane #(
      .LANE(l)
    ) u_unit (
      .clk_a(group_clk[LANE_GROUPS * l]),
      .clk_b(group_clk[LANE_GROUPS * l + LANE_GROUPS - 1]),
      .macro_clk(clk),
      .rst_n(core_rst_n),
      .scan_enable(scan_enable),
      .pixel_valid(pixel_valid[l]),
      .pixel_data(pixel_data),
      .pixel_address(pixel_address),
      .pixel_row(pixel_row),
      .line_done(line_done),
      .line_info(line_info),
      .rows_in_use(rows_in_use[l]),
      .lane_idle(lane_idle[l]),
      .descriptor_valid(descriptor_valid[l]),
      .descriptor(descriptor[l]),
      .descriptor_pop(descriptor_pop[l]),
      .read_request(read_request[l]),
      .read_stream(read_stream),
      .read_data(read_data[l]),
      .read_data_valid(read_data_valid[l]),
      .segment_lost(segment_lost[l]),
      .segment_discarded(segment_discarded[l]),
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
      .bist_fail_flags(lane_fail_flags[l])
    );
  end

  // place the lane flags in the fail map
  always_comb begin
    bist_fail_flags = '0;
    for (int l = 0; l < LANES; l++) begin
      bist_fail_flags[STREAMS * l +: LANE_MACROS] = lane_fail_flags[l];
    end
  end

  output_merger u_output_merger (
    .clk(group_clk[MERGER_GROUP]),
    .rst_n(core_rst_n),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .descriptor_pop(descriptor_pop),
    .read_request(read_request),
    .read_stream(read_stream),
    .read_data(read_data),
    .read_data_valid(read_data_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .idle(merger_idle)
  );

  register_port u_register_port (
    .clk(reg_side_clk),
    .rst_n(reg_side_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .read_data(register_read_data)
  );

  register_block u_register_block (
    .clk(group_clk[REGISTER_GROUP]),
    .rst_n(core_rst_n),
    .both_rst_n(both_rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .read_data(register_read_data),
    .short_line(short_line),
    .long_line(long_line),
    .row_busy(row_busy),
    .bist_drop(bist_drop),
    .segment_lost(segment_lost),
    .segment_discarded(segment_discarded),
    .frame(frame_number),
    .line(line_number),
    .distributor_idle(distributor_idle),
    .lane_idle(lane_idle),
    .merger_idle(merger_idle),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_done(bist_finished),
    .bist_fail(bist_failed),
    .bist_map(bist_map)
  );

  mbist_controller #(
    .MACROS(MACROS)
  ) u_mbist_controller (
    .clk(group_clk[BIST_GROUP]),
    .rst_n(core_rst_n),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_done(bist_finished),
    .bist_fail(bist_failed),
    .bist_map(bist_map),
    .bist_clear_valid(bist_clear_valid),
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
    .bist_fail_flags(bist_fail_flags)
  );

  // BIST result pins
  assign bist_done = bist_finished;
  assign bist_fail = bist_failed;

  // Chains are stitched after synthesis, so the scan ports are placeholders here.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] unused_scan_in;
  assign unused_scan_in = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
