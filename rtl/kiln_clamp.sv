// ----------------------------------------------------------------
// kiln_clamp.sv  AND isolation clamps on kiln_mip outputs
// ----------------------------------------------------------------

module kiln_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The cells are instantiated by hand so that the power intent and the
  // clamp check can find every one by name (bit_clamp[i].and_gate).
  for (genvar i = 0; i < WIDTH; i++) begin : bit_clamp
    AND2x2_ASAP7_75t_R and_gate (
      .A (d[i]),
      .B (enable),
      .Y (q[i])
    );
  end

endmodule
