// Core clock side of the register port.
module qm_config_bus
  import qm_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 rst_core_n,

  // FROM REGISTER DOMAIN
  input  logic                                 request_level,
  input  logic                                 held_write,
  input  logic [15:0]                          held_address,
  input  logic [31:0]                          held_wdata,

  // TO REGISTER DOMAIN
  output logic                                 acknowledge_level,
  output logic [31:0]                          held_rdata,

  // CONFIGURATION BUS
  output logic [PORTS:0]                       cfg_valid,  // ports 0 to 3, then central
  output logic                                 cfg_write,
  output logic [CFG_ADDRESS_BITS-1:0]          cfg_address,
  output logic [31:0]                          cfg_wdata,
  input  logic [PORTS:0]                       cfg_ack,
  input  logic [PORTS:0][31:0]                 cfg_rdata
);

  logic                        request_sync;
  logic                        busy;
  logic                        start;
  logic                        finish;
  logic                        abandoned;
  logic                        answer;
  logic [3:0]                  target;
  logic                        in_range;
  logic [PORTS:0]              target_select;
  logic [PORTS:0]              partition_select;
  logic                        top_select;
  logic [PORTS:0]              ack_capture;
  logic [PORTS:0][31:0]        rdata_capture;
  logic [31:0]                 partition_rdata;
  logic [31:0]                 top_rdata;
  logic [31:0]                 scratch;
  logic [7:0]                  metal_revision;

  // REQUEST SYNCHRONIZER
  // Not cleared by the core reset, because the acknowledge below falls only
  // once the request level is really seen low.
  qm_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  // DECODE
  // Read the held request without a synchronizer, because it is stable while its
  // level is high.
  assign start = request_sync && !busy && !acknowledge_level;
  assign target = held_address[15:12];
  assign in_range = held_address[11:8] == 4'd0;

  always_comb begin
    for (int p = 0; p <= PORTS; p++) begin
      target_select[p] = in_range && target == 4'(p);
    end
  end

  // ISSUE
  // Finish an access whose request level falls, since a write may already have
  // been issued, but raise no acknowledge, because the fall means a register port
  // reset. The next request starts only once this access is over.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      abandoned <= 1'b0;
      partition_select <= '0;
      top_select <= 1'b0;
      cfg_valid <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (start) begin
        abandoned <= 1'b0;
      end else if (busy && !request_sync) begin
        abandoned <= 1'b1;
      end
      if (start) begin
        partition_select <= target_select;
        top_select <= in_range && target == TARGET_TOP;
      end
      cfg_valid <= start ? target_select : '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cfg_write <= 1'b0;
      cfg_address <= '0;
      cfg_wdata <= '0;
    end else if (start) begin
      cfg_write <= held_write;
      cfg_address <= held_address[CFG_ADDRESS_BITS-1:0];
      cfg_wdata <= held_wdata;
    end
  end

  // ANSWER CAPTURE
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ack_capture <= '0;
      rdata_capture <= '0;
    end else begin
      ack_capture <= cfg_ack;
      rdata_capture <= cfg_rdata;
    end
  end

  always_comb begin
    partition_rdata = '0;
    for (int p = 0; p <= PORTS; p++) begin
      partition_rdata = partition_rdata | (partition_select[p] ? rdata_capture[p] : '0);
    end
  end

  // TOP REGISTERS
  // The revision byte comes from tie cells that a metal change can swap, so it
  // is an instance of its own rather than a constant.
  qm_metal_revision u_metal_revision (
    .revision (metal_revision)
  );

  always_comb begin
    case (cfg_address)
      TOP_IDENTITY: top_rdata = {IDENTITY_VALUE[31:8], metal_revision};
      TOP_SCRATCH:  top_rdata = scratch;
      default:      top_rdata = '0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      scratch <= '0;
    end else if (finish && top_select && cfg_write && cfg_address == TOP_SCRATCH) begin
      scratch <= cfg_wdata;
    end
  end

  // ACKNOWLEDGE
  // top and unmapped requests, next cycle
  assign finish = busy && (partition_select == '0 || (partition_select & ack_capture) != '0);
  assign answer = finish && request_sync && !abandoned;

  // The acknowledge and its word are left out of the core reset. The register
  // side may already hold the acknowledge in its synchronizer, so the word must
  // stay until that side drops its request level, and no new access can start
  // before then. An answer in the first cycle of a reset is still taken, since
  // it comes from registers of before the reset.
  always_ff @(posedge clk_core) begin
    if (answer) begin
      acknowledge_level <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_level <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (answer) begin
      held_rdata <= cfg_write ? '0 : (top_select ? top_rdata : partition_rdata);
    end
  end

endmodule
