// ----------------------------------------------------------------
// fakeram7_64x256.v  Simulation model of the 64x256 SRAM macro
// ----------------------------------------------------------------

module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS       = 256;
  parameter WORD_DEPTH = 64;
  parameter ADDR_WIDTH = 6;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer word;

  // An unknown enable or address corrupts the whole array, as in the
  // kit's fakeram models.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1)
          mem[word] <= {BITS{1'bx}};
        rd_out <= {BITS{1'bx}};
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      if (we_in !== 1'b0) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1)
          mem[word] <= {BITS{1'bx}};
      end
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
