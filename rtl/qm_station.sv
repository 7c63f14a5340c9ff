// Output station between the central partition and a tile output.
module qm_station
  import qm_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 scan_en,

  // FROM CENTRAL
  input  logic                 valid_in,
  input  logic [VC_BITS-1:0]   vc_in,
  input  logic                 head_in,
  input  logic                 tail_in,
  input  logic                 error_in,
  input  logic [FLIT_BITS-1:0] data_in,
  input  logic                 link_up_in,

  // TO PINS
  output logic                 valid_out,
  output logic [VC_BITS-1:0]   vc_out,
  output logic                 head_out,
  output logic                 tail_out,
  output logic                 error_out,
  output logic [FLIT_BITS-1:0] data_out,
  output logic                 link_up_out
);

  logic data_enable;
  logic data_clk;

  // CONTROL
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      valid_out <= 1'b0;
      vc_out <= '0;
      head_out <= 1'b0;
      tail_out <= 1'b0;
      error_out <= 1'b0;
      link_up_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
      vc_out <= vc_in;
      head_out <= head_in;
      tail_out <= tail_in;
      error_out <= error_in & valid_in;
      link_up_out <= link_up_in;
    end
  end

  // DATA
  // Keep the gate open in reset so that the synchronous reset reaches the data flops.
  assign data_enable = valid_in || !rst_core_n;

  qm_clock_gate u_data_gate (
    .clk       (clk_core),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_core_n) begin
      data_out <= '0;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
