// Memory BIST collar

module mbist_collar #(
  parameter int WIDTH = 32,
  parameter int PORTS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  // broadcast bus from the controller
  input  logic             bist_active,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_address,
  input  logic             bist_data,
  input  logic             bist_compare,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             bist_fail_flag,

  // macro side
  input  logic                   port_b_select,
  input  logic [PORTS*WIDTH-1:0] read_data,
  output logic             macro_bist_enable,
  output logic             macro_bist_men,
  output logic             macro_bist_wen,
  output logic             macro_bist_ren,
  output logic [8:0]       macro_bist_address,
  output logic [WIDTH-1:0] macro_bist_data
);

  logic             capture_clk;
  logic [PORTS*WIDTH-1:0] captured_q;
  logic [PORTS-1:0]       any_one;
  logic [PORTS-1:0]       any_zero;
  logic                   port_b_compared;
  logic                   mismatch;
  logic                   port_present;

  // drive the BIST pins
  assign macro_bist_enable = bist_active;
  assign macro_bist_men = bist_men & ~scan_enable;
  assign macro_bist_wen = bist_wen;
  assign macro_bist_ren = bist_ren;
  assign macro_bist_address = bist_address;
  assign macro_bist_data = {WIDTH{bist_data}};

  // Capture the read word at the macro
  // Each port has its own capture flops, so DOUT meets nothing but a flop and
  // the port select comes after the capture.
  clock_gate #(
    .TEST_ENABLE(1)
  ) u_gate_capture (
    .clk(clk),
    .enable(bist_active),
    .test_enable(scan_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_q <= '0;
    end else begin
      captured_q <= read_data;
    end
  end

  // compare against the background
  // A one-port macro has nothing to compare in the port B phase.
  // The OR trees see only the captured word, and the broadcast expect and
  // port select come in at the last gates, because they cross the die.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      any_one[p] = |captured_q[WIDTH * p +: WIDTH];
      any_zero[p] = ~&captured_q[WIDTH * p +: WIDTH];
    end
  end

  assign port_b_compared = port_b_select && PORTS > 1;
  assign mismatch = bist_expect ? (port_b_compared ? any_zero[PORTS - 1] : any_zero[0])
                                : (port_b_compared ? any_one[PORTS - 1] : any_one[0]);
  assign port_present = !port_b_select || PORTS > 1;

  // keep the sticky fail flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail_flag <= 1'b0;
    end else if (bist_clear) begin
      bist_fail_flag <= 1'b0;
    end else if (bist_compare && port_present && mismatch) begin
      bist_fail_flag <= 1'b1;
    end
  end

endmodule
