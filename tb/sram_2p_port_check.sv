// Two-port SRAM port collision check

package sram_2p_port_check_pkg;
  // The bench arms the check once the first reset has acted, because before
  // it the macro pins carry the random start state of a netlist run.
  bit     armed = 1'b0;
  int     macros = 0;
  longint functional_accesses = 0;
  longint bist_accesses = 0;
  longint shared_edges = 0;
  longint collisions = 0;
endpackage

module sram_2p_port_check (
  input logic       A_CLK,
  input logic       A_MEN,
  input logic       A_WEN,
  input logic       A_REN,
  input logic [8:0] A_ADDR,
  input logic       A_BIST_CLK,
  input logic       A_BIST_EN,
  input logic       A_BIST_MEN,
  input logic       A_BIST_WEN,
  input logic       A_BIST_REN,
  input logic [8:0] A_BIST_ADDR,
  input logic       B_CLK,
  input logic       B_MEN,
  input logic       B_WEN,
  input logic       B_REN,
  input logic [8:0] B_ADDR,
  input logic       B_BIST_CLK,
  input logic       B_BIST_EN,
  input logic       B_BIST_MEN,
  input logic       B_BIST_WEN,
  input logic       B_BIST_REN,
  input logic [8:0] B_BIST_ADDR
);
  import sram_2p_port_check_pkg::*;

  logic       a_clock;
  logic       a_access;
  logic       a_write;
  logic [8:0] a_address;
  logic       b_clock;
  logic       b_access;
  logic       b_write;
  logic [8:0] b_address;

  // Select each port's active pin set as the macro does, by its own BIST_EN
  assign a_clock = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;
  assign a_access = (A_BIST_EN == 1'b1) ? A_BIST_MEN & (A_BIST_WEN | A_BIST_REN) : A_MEN & (A_WEN | A_REN);
  assign a_write = (A_BIST_EN == 1'b1) ? A_BIST_MEN & A_BIST_WEN : A_MEN & A_WEN;
  assign a_address = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  assign b_clock = (B_BIST_EN == 1'b1) ? B_BIST_CLK : B_CLK;
  assign b_access = (B_BIST_EN == 1'b1) ? B_BIST_MEN & (B_BIST_WEN | B_BIST_REN) : B_MEN & (B_WEN | B_REN);
  assign b_write = (B_BIST_EN == 1'b1) ? B_BIST_MEN & B_BIST_WEN : B_MEN & B_WEN;
  assign b_address = (B_BIST_EN == 1'b1) ? B_BIST_ADDR : B_ADDR;

  initial macros++;

  // Sample each port at its own edge
  // The port whose edge comes second in a time step compares, so that ports
  // on separate clocks are judged only where their edges coincide. An
  // unknown enable or address counts as a possible access of that address.
  realtime    a_time = -1.0;
  logic       a_taken;
  logic       a_wrote;
  logic       a_bist;
  logic [8:0] a_at;
  realtime    b_time = -1.0;
  logic       b_taken;
  logic       b_wrote;
  logic       b_bist;
  logic [8:0] b_at;

  realtime    ns = 1ns;
  string      instance_name;

  initial instance_name = $sformatf("%m");

  function automatic string access_text(logic write, logic [8:0] address, logic bist);
    string pins = bist ? "BIST" : "functional";
    string kind = (write === 1'b0) ? "reads" : "writes";
    return $sformatf("%s address %0d on its %s pins", kind, address, pins);
  endfunction

  function automatic void compare();
    if (a_taken === 1'b0 || b_taken === 1'b0)
      return;
    shared_edges++;
    if ((a_wrote !== 1'b0 || b_wrote !== 1'b0) && (a_at == b_at) !== 1'b0) begin
      collisions++;
      $error("%s: at %0.3f ns port A %s while port B %s", instance_name, $realtime / ns,
             access_text(a_wrote, a_at, a_bist), access_text(b_wrote, b_at, b_bist));
    end
  endfunction

  always @(posedge a_clock) begin
    a_time = $realtime;
    a_taken = a_access;
    a_wrote = a_write;
    a_bist = A_BIST_EN === 1'b1;
    a_at = a_address;
    if (armed) begin
      if (a_taken !== 1'b0) begin
        if (a_bist)
          bist_accesses++;
        else
          functional_accesses++;
      end
      if (b_time == a_time)
        compare();
    end
  end

  always @(posedge b_clock) begin
    b_time = $realtime;
    b_taken = b_access;
    b_wrote = b_write;
    b_bist = B_BIST_EN === 1'b1;
    b_at = b_address;
    if (armed) begin
      if (b_taken !== 1'b0) begin
        if (b_bist)
          bist_accesses++;
        else
          functional_accesses++;
      end
      if (a_time == b_time)
        compare();
    end
  end

endmodule

// Attach to the kit's macro by module name, so that the check also runs on
// netlists, where the wrapper hierarchy is gone. This file is read with the
// macro's simulation model, not with the bench files.
bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_2p_port_check u_port_check (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_REN(A_REN),
  .A_ADDR(A_ADDR),
  .A_BIST_CLK(A_BIST_CLK),
  .A_BIST_EN(A_BIST_EN),
  .A_BIST_MEN(A_BIST_MEN),
  .A_BIST_WEN(A_BIST_WEN),
  .A_BIST_REN(A_BIST_REN),
  .A_BIST_ADDR(A_BIST_ADDR),
  .B_CLK(B_CLK),
  .B_MEN(B_MEN),
  .B_WEN(B_WEN),
  .B_REN(B_REN),
  .B_ADDR(B_ADDR),
  .B_BIST_CLK(B_BIST_CLK),
  .B_BIST_EN(B_BIST_EN),
  .B_BIST_MEN(B_BIST_MEN),
  .B_BIST_WEN(B_BIST_WEN),
  .B_BIST_REN(B_BIST_REN),
  .B_BIST_ADDR(B_BIST_ADDR)
);
