// ----------------------------------------------------------------
// kiln_satd_xform.sv  Residual, Hadamard transforms and absolute sums
// ----------------------------------------------------------------

// Both transform paths have the same latency, 24 cycles from the beat that
// ends a sub-block to sub_valid, so results leave in beat order. kiln_satd
// relies on this figure to align its descriptor fields.

module kiln_satd_xform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [79:0] in_pred,
  input  logic [79:0] in_source,
  input  logic        in_small,
  input  logic [2:0]  in_row,
  input  logic        in_desc_last,

  output logic        sub_valid,
  output logic [19:0] sub_satd,
  output logic        sub_desc_last
);

  // ----------------------------------------------------------------
  // Beat register
  // ----------------------------------------------------------------

  logic       beat_valid;
  logic       beat_small;
  logic [2:0] beat_row;
  logic       beat_desc_last;
  logic [9:0] beat_pred [8];
  logic [9:0] beat_source [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
    beat_small     <= in_small;
    beat_row       <= in_row;
    beat_desc_last <= in_desc_last;
    for (int i = 0; i < 8; i++) begin
      beat_pred[i]   <= in_pred[10*i +: 10];
      beat_source[i] <= in_source[10*i +: 10];
    end
  end

  // ----------------------------------------------------------------
  // Residual and row transform
  // ----------------------------------------------------------------

  // On a 4x4 beat the same three butterfly levels give the 4-point row
  // transform of both rows and the first column level between them.

  logic signed [10:0] residual [8];
  logic signed [11:0] level1 [8];
  logic signed [12:0] level2 [8];
  logic signed [13:0] row_out [8];

  // Stage flags: 0 residual, 1 pairs (i, i+1), 2 pairs (i, i+2)
  logic [2:0] stage_valid;
  logic       stage_small [3];
  logic [2:0] stage_row [3];
  logic       stage_desc_last [3];
  logic       row_valid;
  logic       row_small;
  logic [2:0] row_index;
  logic       row_desc_last;

  // Residual
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      residual[i] <= $signed({1'b0, beat_source[i]}) - $signed({1'b0, beat_pred[i]});
    end
  end

  // Pairs (i, i+1)
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      level1[2*j]   <= 12'(residual[2*j]) + 12'(residual[2*j+1]);
      level1[2*j+1] <= 12'(residual[2*j]) - 12'(residual[2*j+1]);
    end
  end

  // Pairs (i, i+2)
  always_ff @(posedge clk) begin
    for (int h = 0; h < 8; h += 4) begin
      for (int k = 0; k < 2; k++) begin
        level2[h+k]   <= 13'(level1[h+k]) + 13'(level1[h+k+2]);
        level2[h+k+2] <= 13'(level1[h+k]) - 13'(level1[h+k+2]);
      end
    end
  end

  // Pairs (i, i+4)
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      row_out[i]   <= 14'(level2[i]) + 14'(level2[i+4]);
      row_out[i+4] <= 14'(level2[i]) - 14'(level2[i+4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      row_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], beat_valid};
      row_valid   <= stage_valid[2];
    end
    stage_small[0]     <= beat_small;
    stage_row[0]       <= beat_row;
    stage_desc_last[0] <= beat_desc_last;
    for (int k = 1; k < 3; k++) begin
      stage_small[k]     <= stage_small[k-1];
      stage_row[k]       <= stage_row[k-1];
      stage_desc_last[k] <= stage_desc_last[k-1];
    end
    row_small     <= stage_small[2];
    row_index     <= stage_row[2];
    row_desc_last <= stage_desc_last[2];
  end

  // ----------------------------------------------------------------
  // 8x8 transpose store
  // ----------------------------------------------------------------

  // One store serves writing and draining at once. Sub-blocks are written
  // by rows and by columns in turn, and each is drained in the other
  // orientation one line per cycle, always ahead of the next sub-block's
  // writes to the same line.

  logic signed [13:0] store [8][8];
  logic               store_by_column;
  logic               row_write;
  logic               drain_start;
  logic               drain_active;
  logic [2:0]         drain_line;
  logic               drain_by_row;
  logic               drain_desc_last;

  assign row_write   = row_valid && !row_small;
  assign drain_start = row_write && row_index == 3'd7;

  // One clock gate per element, since a line is a row or a column in turn
  for (genvar r = 0; r < 8; r++) begin : store_row
    for (genvar c = 0; c < 8; c++) begin : store_column
      logic               element_write;
      logic               element_clk;
      logic signed [13:0] stored;

      assign element_write = row_write && row_index == (store_by_column ? 3'(c) : 3'(r));

      kiln_clock_gate element_gate (
        .clk         (clk),
        .enable      (element_write),
        .test_enable (scan_en),
        .gated_clk   (element_clk)
      );

      if (r == c) begin : diagonal
        always_ff @(posedge element_clk) begin
          stored <= row_out[r];
        end
      end else begin : off_diagonal
        always_ff @(posedge element_clk) begin
          stored <= store_by_column ? row_out[r] : row_out[c];
        end
      end

      assign store[r][c] = stored;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_by_column <= 1'b0;
      drain_active    <= 1'b0;
      drain_line      <= '0;
      drain_by_row    <= 1'b0;
      drain_desc_last <= 1'b0;
    end else if (drain_start) begin
      store_by_column <= !store_by_column;
      drain_active    <= 1'b1;
      drain_line      <= '0;
      drain_by_row    <= store_by_column;
      drain_desc_last <= row_desc_last;
    end else if (drain_active) begin
      drain_line <= drain_line + 1'b1;
      if (drain_line == 3'd7) begin
        drain_active <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // 8x8 column transform
  // ----------------------------------------------------------------

  logic signed [13:0] column [8];
  logic signed [14:0] column_a [8];
  logic signed [15:0] column_b [8];
  logic signed [16:0] column_c [8];
  logic        [15:0] magnitude [8];
  logic        [7:0]  negative;
  logic        [16:0] pair_sum [4];
  logic        [3:0]  pair_carry;
  logic        [17:0] quad_sum [2];
  logic        [1:0]  quad_carry;
  logic        [18:0] column_sum;
  logic               column_carry;
  logic        [21:0] block_sum;
  logic        [19:0] sub8_satd;

  // Stage flags: 0 column read, 1 to 8 below
  localparam int COLUMN_STAGES = 9;

  logic [COLUMN_STAGES-1:0] col_valid;
  logic [COLUMN_STAGES-2:0] col_first;
  logic [COLUMN_STAGES-1:0] col_last;
  logic [COLUMN_STAGES-1:0] col_desc_last;
  logic                     sub8_valid;
  logic                     sub8_desc_last;

  // Column read, an AND-OR select over the eight lines
  logic signed [13:0] line_value [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      line_value[i] = '0;
      for (int k = 0; k < 8; k++) begin
        if (drain_line == 3'(k)) begin
          line_value[i] = line_value[i] | (drain_by_row ? store[k][i] : store[i][k]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    column <= line_value;
  end

  // Pairs (i, i+1)
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      column_a[2*j]   <= 15'(column[2*j]) + 15'(column[2*j+1]);
      column_a[2*j+1] <= 15'(column[2*j]) - 15'(column[2*j+1]);
    end
  end

  // Pairs (i, i+2)
  always_ff @(posedge clk) begin
    for (int h = 0; h < 8; h += 4) begin
      for (int k = 0; k < 2; k++) begin
        column_b[h+k]   <= 16'(column_a[h+k]) + 16'(column_a[h+k+2]);
        column_b[h+k+2] <= 16'(column_a[h+k]) - 16'(column_a[h+k+2]);
      end
    end
  end

  // Pairs (i, i+4)
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      column_c[i]   <= 17'(column_b[i]) + 17'(column_b[i+4]);
      column_c[i+4] <= 17'(column_b[i]) - 17'(column_b[i+4]);
    end
  end

  // Absolute values, at most 64 x 1023
  // The magnitude is kept in ones' complement and each negative value adds
  // its 1 as the carry-in of a later adder, to avoid a 17-bit increment.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      magnitude[i] <= 16'(column_c[i] ^ {17{column_c[i][16]}});
      negative[i]  <= column_c[i][16];
    end
  end

  // Sum of eight
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      pair_sum[j]   <= 17'(magnitude[2*j]) + 17'(magnitude[2*j+1]) + 17'(negative[2*j]);
      pair_carry[j] <= negative[2*j+1];
    end
    quad_sum[0]   <= 18'(pair_sum[0]) + 18'(pair_sum[1]) + 18'(pair_carry[0]);
    quad_sum[1]   <= 18'(pair_sum[2]) + 18'(pair_sum[3]) + 18'(pair_carry[2]);
    quad_carry    <= {pair_carry[3], pair_carry[1]};
    column_sum    <= 19'(quad_sum[0]) + 19'(quad_sum[1]) + 19'(quad_carry[0]);
    column_carry  <= quad_carry[1];
  end

  // Sub-block sum and rounding
  always_ff @(posedge clk) begin
    if (col_valid[COLUMN_STAGES-2]) begin
      if (col_first[COLUMN_STAGES-2]) begin
        block_sum <= 22'(column_sum) + 22'(column_carry);
      end else begin
        block_sum <= block_sum + 22'(column_sum) + 22'(column_carry);
      end
    end
    sub8_satd <= 20'((block_sum + 22'd2) >> 2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid  <= '0;
      sub8_valid <= 1'b0;
    end else begin
      col_valid  <= {col_valid[COLUMN_STAGES-2:0], drain_active};
      sub8_valid <= col_valid[COLUMN_STAGES-1] && col_last[COLUMN_STAGES-1];
    end
    col_first      <= {col_first[COLUMN_STAGES-3:0], drain_line == 3'd0};
    col_last       <= {col_last[COLUMN_STAGES-2:0], drain_line == 3'd7};
    col_desc_last  <= {col_desc_last[COLUMN_STAGES-2:0], drain_desc_last};
    sub8_desc_last <= col_desc_last[COLUMN_STAGES-1];
  end

  // ----------------------------------------------------------------
  // 4x4 column transform
  // ----------------------------------------------------------------

  // The second column level of a 4x4 block adds and subtracts its two
  // beats, giving eight sums in one cycle and eight differences in the next.

  logic signed [13:0] beat0 [8];
  logic signed [13:0] beat1 [8];
  logic               beat0_write;
  logic               take_sum;
  logic               beat0_clk;
  logic               beat1_clk;
  logic signed [14:0] level4_sum [8];
  logic signed [14:0] level4_difference [8];
  logic               diff_pending;
  logic               level4_valid;
  logic               level4_first;
  logic        [13:0] quad_magnitude [8];
  logic        [7:0]  quad_negative;
  logic        [14:0] quad_pair [4];
  logic        [3:0]  quad_pair_carry;
  logic        [15:0] quad_half [2];
  logic        [1:0]  quad_half_carry;
  logic        [16:0] quad_total;
  logic               quad_total_carry;
  logic        [16:0] quad_held;
  logic               quad_held_carry;
  logic        [17:0] small_sum;
  logic               small_carry;
  logic        [16:0] sub4_satd;
  logic [3:0]         quad_valid;
  logic [3:0]         quad_first;
  logic               small_valid;
  logic               sub4_valid;

  assign beat0_write = row_valid && row_small && !row_index[0];
  assign take_sum    = row_valid && row_small && row_index[0];

  kiln_clock_gate beat0_gate (
    .clk         (clk),
    .enable      (beat0_write),
    .test_enable (scan_en),
    .gated_clk   (beat0_clk)
  );

  kiln_clock_gate beat1_gate (
    .clk         (clk),
    .enable      (take_sum),
    .test_enable (scan_en),
    .gated_clk   (beat1_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0 <= row_out;
  end

  always_ff @(posedge beat1_clk) begin
    beat1 <= row_out;
  end

  // Sums and differences are formed every cycle from registers only, and
  // the select moves into the absolute value stage to keep the adders short.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      level4_sum[i]        <= 15'(beat0[i]) + 15'(row_out[i]);
      level4_difference[i] <= 15'(beat0[i]) - 15'(beat1[i]);
    end
  end

  // Absolute values, at most 16 x 1023, in ones' complement as above
  logic signed [14:0] level4 [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      level4[i] = level4_first ? level4_sum[i] : level4_difference[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      quad_magnitude[i] <= 14'(level4[i] ^ {15{level4[i][14]}});
      quad_negative[i]  <= level4[i][14];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      quad_pair[j]       <= 15'(quad_magnitude[2*j]) + 15'(quad_magnitude[2*j+1]) + 15'(quad_negative[2*j]);
      quad_pair_carry[j] <= quad_negative[2*j+1];
    end
    quad_half[0]     <= 16'(quad_pair[0]) + 16'(quad_pair[1]) + 16'(quad_pair_carry[0]);
    quad_half[1]     <= 16'(quad_pair[2]) + 16'(quad_pair[3]) + 16'(quad_pair_carry[2]);
    quad_half_carry  <= {quad_pair_carry[3], quad_pair_carry[1]};
    quad_total       <= 17'(quad_half[0]) + 17'(quad_half[1]) + 17'(quad_half_carry[0]);
    quad_total_carry <= quad_half_carry[1];
  end

  always_ff @(posedge clk) begin
    if (quad_valid[3] && quad_first[3]) begin
      quad_held       <= quad_total;
      quad_held_carry <= quad_total_carry;
    end
    small_sum   <= 18'(quad_held) + 18'(quad_total) + 18'(quad_total_carry);
    small_carry <= quad_held_carry;
    sub4_satd   <= 17'((small_sum + {16'd0, small_carry, !small_carry}) >> 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_pending <= 1'b0;
      level4_valid <= 1'b0;
      quad_valid   <= '0;
      small_valid  <= 1'b0;
      sub4_valid   <= 1'b0;
    end else begin
      diff_pending <= take_sum;
      level4_valid <= take_sum || diff_pending;
      quad_valid   <= {quad_valid[2:0], level4_valid};
      small_valid  <= quad_valid[3] && !quad_first[3];
      sub4_valid   <= small_valid;
    end
    level4_first <= take_sum;
    quad_first   <= {quad_first[2:0], level4_first};
  end

  // Delay to the latency of the 8x8 path
  localparam int SMALL_DELAY = 10;

  logic [SMALL_DELAY-1:0] delay_valid;
  logic [16:0]            delay_satd [SMALL_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[SMALL_DELAY-2:0], sub4_valid};
    end
    delay_satd[0] <= sub4_satd;
    for (int k = 1; k < SMALL_DELAY; k++) begin
      delay_satd[k] <= delay_satd[k-1];
    end
  end

  // ----------------------------------------------------------------
  // Sub-block result
  // ----------------------------------------------------------------

  // A 4x4 block is always the only sub-block of its descriptor.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_valid <= 1'b0;
    end else begin
      sub_valid <= sub8_valid || delay_valid[SMALL_DELAY-1];
    end
    sub_satd      <= sub8_valid ? sub8_satd : 20'(delay_satd[SMALL_DELAY-1]);
    sub_desc_last <= sub8_valid ? sub8_desc_last : 1'b1;
  end

endmodule
