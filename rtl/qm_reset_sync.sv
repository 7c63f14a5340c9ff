// Synchronizer of the tile's reset pin.
module qm_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // Take both assertion and release through the two stages, because no flop of
  // the kit's scan library has an asynchronous reset.
  always_ff @(posedge clk) begin
    first_stage <= rst_pin_n;
    second_stage <= first_stage;
  end

  assign rst_sync_n = second_stage;

endmodule
