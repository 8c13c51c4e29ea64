// Two-port 512x32 SRAM wrapper

module sram_2p_512x32 (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // port A
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_write_data,
  input  logic [31:0] a_write_mask,
  output logic [31:0] a_read_data,

  // port B
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [8:0]  b_address,
  input  logic [31:0] b_write_data,
  input  logic [31:0] b_write_mask,
  output logic [31:0] b_read_data,

  // BIST bus
  input  logic        bist_guard,
  input  logic        bist_active,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_port_b,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail_flag
);

  logic        a_memory_enable;
  logic        b_memory_enable;
  logic        collar_enable;
  logic        collar_men;
  logic        collar_wen;
  logic        collar_ren;
  logic [8:0]  collar_address;
  logic [31:0] collar_data;

  // Keep functional MEN low around BIST_EN changes and during shift.
  assign a_memory_enable = a_enable & ~scan_enable & ~bist_guard;
  assign b_memory_enable = b_enable & ~scan_enable & ~bist_guard;

  mbist_collar #(
    .WIDTH(32),
    .PORTS(2)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .bist_active(bist_active),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail_flag(bist_fail_flag),
    .port_b_select(bist_port_b),
    .read_data({b_read_data, a_read_data}),
    .macro_bist_enable(collar_enable),
    .macro_bist_men(collar_men),
    .macro_bist_wen(collar_wen),
    .macro_bist_ren(collar_ren),
    .macro_bist_address(collar_address),
    .macro_bist_data(collar_data)
  );

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(a_memory_enable),
    .A_WEN(a_enable & a_write),
    .A_REN(a_enable & ~a_write),
    .A_ADDR(a_address),
    .A_DIN(a_write_data),
    .A_DLY(1'b1),
    .A_DOUT(a_read_data),
    .A_BM(a_write_mask),
    .A_BIST_CLK(macro_clk),
    .A_BIST_EN(collar_enable),
    .A_BIST_MEN(collar_men & ~bist_port_b),
    .A_BIST_WEN(collar_wen),
    .A_BIST_REN(collar_ren),
    .A_BIST_ADDR(collar_address),
    .A_BIST_DIN(collar_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(macro_clk),
    .B_MEN(b_memory_enable),
    .B_WEN(b_enable & b_write),
    .B_REN(b_enable & ~b_write),
    .B_ADDR(b_address),
    .B_DIN(b_write_data),
    .B_DLY(1'b1),
    .B_DOUT(b_read_data),
    .B_BM(b_write_mask),
    .B_BIST_CLK(macro_clk),
    .B_BIST_EN(collar_enable),
    .B_BIST_MEN(collar_men & bist_port_b),
    .B_BIST_WEN(collar_wen),
    .B_BIST_REN(collar_ren),
    .B_BIST_ADDR(collar_address),
    .B_BIST_DIN(collar_data),
    .B_BIST_BM({32{1'b1}})
  );

endmodule
