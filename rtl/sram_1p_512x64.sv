// Single-port 512x64 SRAM wrapper

module sram_1p_512x64 (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // functional port
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,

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

  logic        memory_enable;
  logic        collar_enable;
  logic        collar_men;
  logic        collar_wen;
  logic        collar_ren;
  logic [8:0]  collar_address;
  logic [63:0] collar_data;

  // Keep functional MEN low around BIST_EN changes and during shift.
  assign memory_enable = enable & ~scan_enable & ~bist_guard;

  mbist_collar #(
    .WIDTH(64)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .bist_active(bist_active),
    .bist_men(bist_men & ~bist_port_b),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail_flag(bist_fail_flag),
    .port_b_select(bist_port_b),
    .read_data(read_data),
    .macro_bist_enable(collar_enable),
    .macro_bist_men(collar_men),
    .macro_bist_wen(collar_wen),
    .macro_bist_ren(collar_ren),
    .macro_bist_address(collar_address),
    .macro_bist_data(collar_data)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(memory_enable),
    .A_WEN(enable & write),
    .A_REN(enable & ~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(write_mask),
    .A_BIST_CLK(macro_clk),
    .A_BIST_EN(collar_enable),
    .A_BIST_MEN(collar_men),
    .A_BIST_WEN(collar_wen),
    .A_BIST_REN(collar_ren),
    .A_BIST_ADDR(collar_address),
    .A_BIST_DIN(collar_data),
    .A_BIST_BM({64{1'b1}})
  );

endmodule
