// Coding lane

module lane
  import faujasite_pkg::*;
#(
  // Only names the lane in the hierarchy, since every lane is built alike.
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                      clk_a,
  input  logic                      clk_b,
  input  logic                      macro_clk,
  input  logic                      rst_n,
  input  logic                      scan_enable,

  // pixels from the distributor
  input  logic                      pixel_valid,
  input  logic [11:0]               pixel_data,
  input  logic [STREAM_BITS+6:0]    pixel_address,
  input  logic [1:0]                pixel_row,
  input  logic                      line_done,
  input  line_info_t                line_info,
  output logic [3:0]                rows_in_use,
  output logic                      lane_idle,

  // merger side of the FIFO
  output logic [STREAMS-1:0]        descriptor_valid,
  output descriptor_t [STREAMS-1:0] descriptor,
  input  logic [STREAMS-1:0]        descriptor_pop,
  input  logic                      read_request,
  input  logic [STREAM_BITS-1:0]    read_stream,
  output logic [31:0]               read_data,
  output logic                      read_data_valid,

  // status events
  output logic                      segment_lost,
  output logic                      segment_discarded,

  // BIST bus
  input  logic                      bist_guard,
  input  logic                      bist_active,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic                      bist_port_b,
  input  logic [8:0]                bist_address,
  input  logic                      bist_data,
  input  logic                      bist_compare,
  input  logic                      bist_expect,
  input  logic                      bist_clear,
  input  logic                      bist_clear_valid,
  output logic [LANE_MACROS-1:0]    bist_fail_flags
);

  // line buffer and predictor
  logic        column_read_valid;
  logic [STREAM_BITS+6:0] column_read_address;
  logic [63:0] column_read_data;
  logic        column_read_data_valid;
  logic        wb_valid;
  logic [STREAM_BITS+6:0] wb_address;
  logic [1:0]  wb_row;
  logic [3:0]  wb_bits;
  logic        line_ready;
  line_info_t  ready_info;
  logic        buffer_idle;

  // line control and pixel records
  logic                     line_start;
  logic [1:0]               line_row;
  logic [STREAMS-1:0]       line_fresh;
  logic                     line_busy;
  logic [STREAMS-1:0]       record_valid;
  logic [STREAMS-1:0][11:0] record_z;
  logic [STREAMS-1:0][2:0]  record_ctx_act;
  logic [STREAMS-1:0][2:0]  record_ctx_sign;
  logic [STREAMS-1:0]       record_first;
  logic [STREAMS-1:0]       record_last;
  logic [STREAMS-1:0]       record_restart;
  logic [STREAMS-1:0]       record_full;
  logic                     record_pop;
  logic                     sequencer_idle;
  logic [STREAMS-1:0]       stream_lost;

  // decisions at T0
  logic                   decision_valid;
  logic [STREAM_BITS-1:0] decision_stream;
  logic [3:0]             decision_bitplane;
  logic                   decision_bit;
  logic [2:0]             decision_ctx_act;
  logic [2:0]             decision_ctx_sign;
  logic                   decision_first;
  logic                   decision_last;
  logic                   decision_restart;
  coding_info_t           coding_info;

  // model probabilities and mixed decision
  logic [15:0]            activity_probability;
  logic [15:0]            sign_probability;
  logic [15:0]            bitplane_probability;
  logic                   mix_valid;
  logic [STREAM_BITS-1:0] mix_stream;
  logic                   mix_bit;
  logic                   mix_first;
  logic                   mix_last;
  logic [15:0]            mix_probability;

  // coder events
  logic                           segment_start_valid;
  logic [STREAM_BITS-1:0]         segment_start_stream;
  logic [1:0]                     byte_valid;
  logic [1:0][STREAM_BITS-1:0]    byte_stream;
  logic [1:0][7:0]                byte_first;
  logic [1:0][7:0]                byte_run;
  logic [1:0][11:0]               byte_run_count;
  logic                           segment_end_valid;
  logic [STREAM_BITS-1:0]         segment_end_stream;
  logic [2:0]                     in_flight_q;
  logic                           coder_idle;
  logic                           fifo_idle;

  line_buffer u_line_buffer (
    .clk(clk_a),
    .macro_clk(macro_clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pixel_address(pixel_address),
    .pixel_row(pixel_row),
    .line_done(line_done),
    .line_info(line_info),
    .read_valid(column_read_valid),
    .read_address(column_read_address),
    .read_data(column_read_data),
    .read_data_valid(column_read_data_valid),
    .wb_valid(wb_valid),
    .wb_address(wb_address),
    .wb_row(wb_row),
    .wb_bits(wb_bits),
    .line_ready(line_ready),
    .ready_info(ready_info),
    .idle(buffer_idle),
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
    .bist_fail_flags(bist_fail_flags[BUFFER_MACROS-1:0])
  );

  predictor u_predictor (
    .clk(clk_a),
    .rst_n(rst_n),
    .line_start(line_start),
    .line_row(line_row),
    .line_fresh(line_fresh),
    .line_busy(line_busy),
    .read_valid(column_read_valid),
    .read_address(column_read_address),
    .read_data(column_read_data),
    .read_data_valid(column_read_data_valid),
    .wb_valid(wb_valid),
    .wb_address(wb_address),
    .wb_row(wb_row),
    .wb_bits(wb_bits),
    .record_valid(record_valid),
    .record_z(record_z),
    .record_ctx_act(record_ctx_act),
    .record_ctx_sign(record_ctx_sign),
    .record_first(record_first),
    .record_last(record_last),
    .record_restart(record_restart),
    .record_full(record_full),
    .record_pop(record_pop)
  );

  decision_sequencer u_sequencer (
    .clk(clk_b),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .ready_info(ready_info),
    .stream_lost(stream_lost),
    .rows_in_use(rows_in_use),
    .lane_idle(sequencer_idle),
    .line_start(line_start),
    .line_row(line_row),
    .line_fresh(line_fresh),
    .line_busy(line_busy),
    .record_valid(record_valid),
    .record_z(record_z),
    .record_ctx_act(record_ctx_act),
    .record_ctx_sign(record_ctx_sign),
    .record_first(record_first),
    .record_last(record_last),
    .record_restart(record_restart),
    .record_full(record_full),
    .record_pop(record_pop),
    .decision_valid(decision_valid),
    .decision_stream(decision_stream),
    .decision_bitplane(decision_bitplane),
    .decision_bit(decision_bit),
    .decision_ctx_act(decision_ctx_act),
    .decision_ctx_sign(decision_ctx_sign),
    .decision_first(decision_first),
    .decision_last(decision_last),
    .decision_restart(decision_restart),
    .coding_info(coding_info)
  );

  model_table u_activity_table (
    .clk(clk_a),
    .macro_clk(macro_clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .decision_valid(decision_valid),
    .decision_stream(decision_stream),
    .decision_bitplane(decision_bitplane),
    .decision_bit(decision_bit),
    .decision_ctx(decision_ctx_act),
    .decision_restart(decision_restart),
    .clear_all(bist_clear_valid),
    .probability(activity_probability),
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
    .bist_fail_flag(bist_fail_flags[BUFFER_MACROS])
  );

  model_table u_sign_table (
    .clk(clk_b),
    .macro_clk(macro_clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .decision_valid(decision_valid),
    .decision_stream(decision_stream),
    .decision_bitplane(decision_bitplane),
    .decision_bit(decision_bit),
    .decision_ctx(decision_ctx_sign),
    .decision_restart(decision_restart),
    .clear_all(bist_clear_valid),
    .probability(sign_probability),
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
    .bist_fail_flag(bist_fail_flags[BUFFER_MACROS + 1])
  );

  bitplane_model u_bitplane_model (
    .clk(clk_b),
    .rst_n(rst_n),
    .decision_valid(decision_valid),
    .decision_stream(decision_stream),
    .decision_bitplane(decision_bitplane),
    .decision_bit(decision_bit),
    .decision_first(decision_first),
    .decision_last(decision_last),
    .decision_restart(decision_restart),
    .probability(bitplane_probability)
  );

  mixer u_mixer (
    .clk(clk_b),
    .rst_n(rst_n),
    .decision_valid(decision_valid),
    .decision_stream(decision_stream),
    .decision_bitplane(decision_bitplane),
    .decision_bit(decision_bit),
    .decision_first(decision_first),
    .decision_last(decision_last),
    .decision_restart(decision_restart),
    .activity_probability(activity_probability),
    .sign_probability(sign_probability),
    .bitplane_probability(bitplane_probability),
    .mix_valid(mix_valid),
    .mix_stream(mix_stream),
    .mix_bit(mix_bit),
    .mix_first(mix_first),
    .mix_last(mix_last),
    .mix_probability(mix_probability)
  );

  arithmetic_coder u_coder (
    .clk(clk_b),
    .rst_n(rst_n),
    .mix_valid(mix_valid),
    .mix_stream(mix_stream),
    .mix_bit(mix_bit),
    .mix_first(mix_first),
    .mix_last(mix_last),
    .mix_probability(mix_probability),
    .segment_start_valid(segment_start_valid),
    .segment_start_stream(segment_start_stream),
    .byte_valid(byte_valid),
    .byte_stream(byte_stream),
    .byte_first(byte_first),
    .byte_run(byte_run),
    .byte_run_count(byte_run_count),
    .segment_end_valid(segment_end_valid),
    .segment_end_stream(segment_end_stream),
    .idle(coder_idle)
  );

  lane_fifo u_fifo (
    .clk(clk_a),
    .macro_clk(macro_clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .segment_start_valid(segment_start_valid),
    .segment_start_stream(segment_start_stream),
    .byte_valid(byte_valid),
    .byte_stream(byte_stream),
    .byte_first(byte_first),
    .byte_run(byte_run),
    .byte_run_count(byte_run_count),
    .segment_end_valid(segment_end_valid),
    .segment_end_stream(segment_end_stream),
    .coding_info(coding_info),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .descriptor_pop(descriptor_pop),
    .read_request(read_request),
    .read_stream(read_stream),
    .read_data(read_data),
    .read_data_valid(read_data_valid),
    .stream_lost(stream_lost),
    .segment_lost(segment_lost),
    .segment_discarded(segment_discarded),
    .idle(fifo_idle),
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
    .bist_fail_flag(bist_fail_flags[BUFFER_MACROS + 2])
  );

  // Count down the five cycles from a decision at T0 to its mixed decision at the coder, because neither the model tables nor the mixer report their own idle state.
  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      in_flight_q <= '0;
    end else if (decision_valid) begin
      in_flight_q <= 3'd5;
    end else if (in_flight_q != '0) begin
      in_flight_q <= in_flight_q - 3'd1;
    end
  end

  // combine the idle flags
  assign lane_idle = buffer_idle && sequencer_idle && !decision_valid && (in_flight_q == '0) && coder_idle && fifo_idle;

endmodule
