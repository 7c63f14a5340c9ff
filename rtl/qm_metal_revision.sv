// Revision byte of the IDENTITY register, set by the metal layers alone.
module qm_metal_revision
  import qm_pkg::*;
(
  output logic [7:0] revision
);

  assign revision = IDENTITY_VALUE[7:0];

endmodule
