// ----------------------------------------------------------------
// kiln_satd_srcbuf.sv  Source sub-block buffers with transposed read
// ----------------------------------------------------------------

module kiln_satd_srcbuf (
  input  logic        clk,
  input  logic        scan_en,

  // Fill from read port A
  input  logic        wr_en,
  input  logic [1:0]  wr_slot,
  input  logic [2:0]  wr_row,
  input  logic        wr_small,
  input  logic        wr_upper,
  input  logic [79:0] wr_data,

  // Beat read
  input  logic [1:0]  rd_slot,
  input  logic        rd_small,
  input  logic        rd_transposed,
  input  logic [2:0]  rd_beat,
  output logic [79:0] rd_source
);

  localparam int SLOTS = 3;

  logic [9:0] sample [SLOTS][8][8];

  // Write word
  // A 4x4 row is stored twice, in row r and row r+4, and its four samples
  // twice within the row. Every lane then finds its 4x4 sample with the
  // same row or column select as an 8x8 sub-block.
  logic [79:0] write_word;
  logic [39:0] quarter;

  always_comb begin
    quarter = wr_upper ? wr_data[79:40] : wr_data[39:0];
    if (wr_small) begin
      write_word = {quarter, quarter};
    end else begin
      write_word = wr_data;
    end
  end

  // Row storage, one clock gate per row of each slot
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    for (genvar r = 0; r < 8; r++) begin : row
      logic       row_write;
      logic       row_clk;
      logic [9:0] stored [8];

      if (r >= 4) begin : upper
        assign row_write = wr_en && wr_slot == 2'(s)
                           && (wr_row == 3'(r) || (wr_small && wr_row == 3'(r - 4)));
      end else begin : lower
        assign row_write = wr_en && wr_slot == 2'(s) && wr_row == 3'(r);
      end

      kiln_clock_gate row_gate (
        .clk         (clk),
        .enable      (row_write),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        for (int c = 0; c < 8; c++) begin
          stored[c] <= write_word[10*c +: 10];
        end
      end

      assign sample[s][r] = stored;
    end
  end

  // Lane select
  logic [2:0] lane_index [8];
  logic [9:0] lane_sample [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (rd_small) begin
        lane_index[i] = {1'b0, rd_beat[0], i >= 4};
      end else begin
        lane_index[i] = rd_beat;
      end
    end
  end

  // AND-OR select over the three slots, by row or by column
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_sample[i] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        for (int k = 0; k < 8; k++) begin
          if (rd_slot == 2'(s) && lane_index[i] == 3'(k)) begin
            lane_sample[i] = lane_sample[i]
                           | (rd_transposed ? sample[s][i][k] : sample[s][k][i]);
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rd_source[10*i +: 10] = lane_sample[i];
    end
  end

endmodule
