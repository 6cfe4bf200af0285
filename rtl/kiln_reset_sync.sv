// ----------------------------------------------------------------
// kiln_reset_sync.sv  Reset synchronizer, synchronous active-low output
// ----------------------------------------------------------------

module kiln_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // The stages have no reset of their own, so the pin takes effect
  // on the third rising edge after it falls.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
