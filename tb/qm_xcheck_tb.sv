// Four-state reset check: the tile starts unknown, both resets act, and no control output may stay unknown.
`timescale 1ns/1ps
module qm_xcheck_tb;
  import qm_pkg::*;

  localparam real CORE_PERIOD = 1.023;
  localparam real REG_PERIOD = 4.0;
  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  logic                   clk_core = 1'b0;
  logic                   clk_reg = 1'b0;
  logic                   rst_core_n;
  logic                   rst_reg_n;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [PORTS-1:0]                rx_valid;
  logic [PORTS-1:0][VC_BITS-1:0]   rx_vc;
  logic [PORTS-1:0]                rx_head;
  logic [PORTS-1:0]                rx_tail;
  logic [PORTS-1:0][FLIT_BITS-1:0] rx_data;
  logic [PORTS-1:0]                rx_error;
  logic [PORTS-1:0]                rx_link_up;
  logic [PORTS-1:0]                rx_ready;
  logic [PORTS-1:0][VCS-1:0]       rx_credit;
  logic [PORTS-1:0]                rx_msg_valid;
  logic [PORTS-1:0][MSG_BITS-1:0]  rx_msg;
  logic [PORTS-1:0]                rx_msg_ready;

  logic [OUTPUTS-1:0]                tx_valid;
  logic [OUTPUTS-1:0][VC_BITS-1:0]   tx_vc;
  logic [OUTPUTS-1:0]                tx_head;
  logic [OUTPUTS-1:0]                tx_tail;
  logic [OUTPUTS-1:0][FLIT_BITS-1:0] tx_data;
  logic [OUTPUTS-1:0]                tx_error;
  logic [OUTPUTS-1:0]                tx_link_up;
  logic [OUTPUTS-1:0]                tx_ready;
  logic [OUTPUTS-1:0][VCS-1:0]       tx_credit;
  logic [OUTPUTS-1:0]                tx_msg_valid;
  logic [OUTPUTS-1:0][MSG_BITS-1:0]  tx_msg;
  logic [OUTPUTS-1:0]                tx_msg_ready;

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  int failures = 0;

  // CLOCKS
  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(REG_PERIOD / 2) clk_reg = !clk_reg;

  // DEVICE
  qm_tile dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx0_valid     (rx_valid[0]),
    .rx0_vc        (rx_vc[0]),
    .rx0_head      (rx_head[0]),
    .rx0_tail      (rx_tail[0]),
    .rx0_error     (rx_error[0]),
    .rx0_data      (rx_data[0]),
    .rx0_link_up   (rx_link_up[0]),
    .rx0_ready     (rx_ready[0]),
    .rx0_credit    (rx_credit[0]),
    .rx0_msg_valid (rx_msg_valid[0]),
    .rx0_msg       (rx_msg[0]),
    .rx0_msg_ready (rx_msg_ready[0]),
    .rx1_valid     (rx_valid[1]),
    .rx1_vc        (rx_vc[1]),
    .rx1_head      (rx_head[1]),
    .rx1_tail      (rx_tail[1]),
    .rx1_error     (rx_error[1]),
    .rx1_data      (rx_data[1]),
    .rx1_link_up   (rx_link_up[1]),
    .rx1_ready     (rx_ready[1]),
    .rx1_credit    (rx_credit[1]),
    .rx1_msg_valid (rx_msg_valid[1]),
    .rx1_msg       (rx_msg[1]),
    .rx1_msg_ready (rx_msg_ready[1]),
    .rx2_valid     (rx_valid[2]),
    .rx2_vc        (rx_vc[2]),
    .rx2_head      (rx_head[2]),
    .rx2_tail      (rx_tail[2]),
    .rx2_error     (rx_error[2]),
    .rx2_data      (rx_data[2]),
    .rx2_link_up   (rx_link_up[2]),
    .rx2_ready     (rx_ready[2]),
    .rx2_credit    (rx_credit[2]),
    .rx2_msg_valid (rx_msg_valid[2]),
    .rx2_msg       (rx_msg[2]),
    .rx2_msg_ready (rx_msg_ready[2]),
    .rx3_valid     (rx_valid[3]),
    .rx3_vc        (rx_vc[3]),
    .rx3_head      (rx_head[3]),
    .rx3_tail      (rx_tail[3]),
    .rx3_error     (rx_error[3]),
    .rx3_data      (rx_data[3]),
    .rx3_link_up   (rx_link_up[3]),
    .rx3_ready     (rx_ready[3]),
    .rx3_credit    (rx_credit[3]),
    .rx3_msg_valid (rx_msg_valid[3]),
    .rx3_msg       (rx_msg[3]),
    .rx3_msg_ready (rx_msg_ready[3]),
    .tx0_valid     (tx_valid[0]),
    .tx0_vc        (tx_vc[0]),
    .tx0_head      (tx_head[0]),
    .tx0_tail      (tx_tail[0]),
    .tx0_error     (tx_error[0]),
    .tx0_data      (tx_data[0]),
    .tx0_link_up   (tx_link_up[0]),
    .tx0_ready     (tx_ready[0]),
    .tx0_credit    (tx_credit[0]),
    .tx0_msg_valid (tx_msg_valid[0]),
    .tx0_msg       (tx_msg[0]),
    .tx0_msg_ready (tx_msg_ready[0]),
    .tx1_valid     (tx_valid[1]),
    .tx1_vc        (tx_vc[1]),
    .tx1_head      (tx_head[1]),
    .tx1_tail      (tx_tail[1]),
    .tx1_error     (tx_error[1]),
    .tx1_data      (tx_data[1]),
    .tx1_link_up   (tx_link_up[1]),
    .tx1_ready     (tx_ready[1]),
    .tx1_credit    (tx_credit[1]),
    .tx1_msg_valid (tx_msg_valid[1]),
    .tx1_msg       (tx_msg[1]),
    .tx1_msg_ready (tx_msg_ready[1]),
    .tx2_valid     (tx_valid[2]),
    .tx2_vc        (tx_vc[2]),
    .tx2_head      (tx_head[2]),
    .tx2_tail      (tx_tail[2]),
    .tx2_error     (tx_error[2]),
    .tx2_data      (tx_data[2]),
    .tx2_link_up   (tx_link_up[2]),
    .tx2_ready     (tx_ready[2]),
    .tx2_credit    (tx_credit[2]),
    .tx2_msg_valid (tx_msg_valid[2]),
    .tx2_msg       (tx_msg[2]),
    .tx2_msg_ready (tx_msg_ready[2]),
    .tx3_valid     (tx_valid[3]),
    .tx3_vc        (tx_vc[3]),
    .tx3_head      (tx_head[3]),
    .tx3_tail      (tx_tail[3]),
    .tx3_error     (tx_error[3]),
    .tx3_data      (tx_data[3]),
    .tx3_link_up   (tx_link_up[3]),
    .tx3_ready     (tx_ready[3]),
    .tx3_credit    (tx_credit[3]),
    .tx3_msg_valid (tx_msg_valid[3]),
    .tx3_msg       (tx_msg[3]),
    .tx3_msg_ready (tx_msg_ready[3]),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // CONTROL OUTPUT CHECK
  // Data buses (rx_msg, tx_data, reg_rdata) and scan_out may stay unknown.
  task automatic check_outputs(input string phase);
    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown({rx_ready[p], rx_credit[p], rx_msg_valid[p]})) begin
        if (failures < 10) $error("%s: unknown control output on receive link %0d: ready %b credit %b msg_valid %b",
               phase, p, rx_ready[p], rx_credit[p], rx_msg_valid[p]);
        failures++;
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      if ($isunknown({tx_valid[o], tx_vc[o], tx_head[o], tx_tail[o], tx_link_up[o]})) begin
        if (failures < 10) $error("%s: unknown control output on tile output %0d: valid %b vc %b head %b tail %b link_up %b",
               phase, o, tx_valid[o], tx_vc[o], tx_head[o], tx_tail[o], tx_link_up[o]);
        failures++;
      end
    end
    if ($isunknown(reg_ack)) begin
      if (failures < 10) $error("%s: unknown reg_ack", phase);
      failures++;
    end
  endtask

  // STIMULUS
  // Every input but the clocks, resets and scan_en is unknown while the resets
  // act. Afterwards only the qualifiers go to zero and the data stays unknown.
  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    rx_valid = 'x;
    rx_vc = 'x;
    rx_head = 'x;
    rx_tail = 'x;
    rx_data = 'x;
    rx_error = 'x;
    rx_link_up = 'x;
    rx_msg_ready = 'x;
    tx_ready = 'x;
    tx_credit = 'x;
    tx_msg_valid = 'x;
    tx_msg = 'x;
    reg_req = 1'bx;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;

    repeat (RESET_CYCLES) @(negedge clk_core);
    check_outputs("in reset");

    rx_valid = '0;
    rx_link_up = '1;
    rx_msg_ready = '1;
    tx_ready = '1;
    tx_credit = '0;
    tx_msg_valid = '0;
    @(negedge clk_reg);
    reg_req = 1'b0;
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;

    repeat (SETTLE_CYCLES) @(negedge clk_core);
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      check_outputs("after reset");
    end

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown control outputs found", failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #10us;
    $error("watchdog: the check did not finish");
    $finish;
  end

endmodule
