// Register clock side of the register port.
module qm_register_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,          // synchronized register reset

  // REGISTER PORT PINS
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TO CORE DOMAIN
  output logic        request_level,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_wdata,

  // FROM CORE DOMAIN
  input  logic        acknowledge_level,
  input  logic [31:0] held_rdata
);

  logic port_ready;
  logic outstanding;
  logic acknowledge_sync;
  logic capture;
  logic finish;

  // RESET
  // Clear the held request one cycle after the request level, so that the core
  // domain never samples it while it changes.
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= 1'b1;
    end
  end

  // ACKNOWLEDGE SYNCHRONIZER
  qm_sync u_acknowledge_sync (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_sync)
  );

  assign capture = port_ready && reg_req && !outstanding;
  assign finish = request_level && acknowledge_sync;

  // HELD REQUEST
  always_ff @(posedge clk_reg) begin
    if (!port_ready) begin
      held_write <= 1'b0;
      held_address <= '0;
      held_wdata <= '0;
    end else if (capture) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // HANDSHAKE
  // Raise the level of a request taken right after an acknowledge only once the
  // previous acknowledge level has been seen low.
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      outstanding <= 1'b0;
      request_level <= 1'b0;
    end else begin
      if (capture) begin
        outstanding <= 1'b1;
      end else if (finish) begin
        outstanding <= 1'b0;
      end
      if (finish) begin
        request_level <= 1'b0;
      end else if (outstanding && !acknowledge_sync) begin
        request_level <= 1'b1;
      end
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= finish;
      reg_rdata <= finish ? held_rdata : '0;
    end
  end

endmodule
