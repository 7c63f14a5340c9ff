// Reset synchronizer: the tile's asynchronous reset pin becomes a synchronous, active-low reset.
module qm_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // No flop of the kit's scan library has an asynchronous reset, so both
  // assertion and release are taken through the two stages.
  always_ff @(posedge clk) begin
    first_stage <= rst_pin_n;
    second_stage <= first_stage;
  end

  assign rst_sync_n = second_stage;

endmodule
