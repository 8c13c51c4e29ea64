// Register port, reg_clk side

module register_port (
  input  logic        clk,
  input  logic        rst_n,

  // register port pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // handshake with the core side
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic       acknowledge_synced;
  logic       accept;

  synchronizer #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  assign accept = reg_req && !reg_ack && !request && !acknowledge_synced;

  // hold the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // Leave the request fields out of reset, so that a reg_clk reset never changes them under a core access.
  always_ff @(posedge clk) begin
    if (accept) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_write_data <= reg_wdata;
    end
  end

  // capture read data and acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (request && acknowledge_synced) begin
      reg_ack <= 1'b1;
      reg_rdata <= read_data;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
