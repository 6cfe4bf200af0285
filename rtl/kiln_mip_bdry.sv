// ----------------------------------------------------------------
// kiln_mip_bdry.sv  Matrix boundary store and input vector
// ----------------------------------------------------------------

module kiln_mip_bdry (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bd_we,
  input  logic         bd_half,
  input  logic         bd_side,
  input  logic [1:0]   bd_group,
  input  logic [1:0]   bd_size,
  input  logic [79:0]  bd_data,

  input  logic         pv_half,
  input  logic         pv_transposed,
  output logic [87:0]  pv_data,
  output logic [9:0]   pv_ptemp0,

  output logic [639:0] top_samples,
  output logic [159:0] left_samples
);

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------

  logic        write_valid;
  logic        write_half;
  logic        write_side;
  logic [1:0]  write_group;
  logic [1:0]  write_size;
  logic [79:0] write_data;
  logic        input_clk;
  logic [9:0]  sample [8];

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= bd_we;
  end

  kiln_clock_gate input_gate (
    .clk         (clk),
    .enable      (bd_we),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    write_half  <= bd_half;
    write_side  <= bd_side;
    write_group <= bd_group;
    write_size  <= bd_size;
    write_data  <= bd_data;
  end

  always_comb begin
    for (int i = 0; i < 8; i++)
      sample[i] = write_data[10*i +: 10];
  end

  // ----------------------------------------------------------------
  // Full-resolution store
  // ----------------------------------------------------------------

  // refT of each half, in groups of eight
  for (genvar half = 0; half < 2; half++) begin : top_half
    for (genvar group = 0; group < 4; group++) begin : top_group
      logic        bank_write;
      logic        bank_clk;
      logic [79:0] bank;

      assign bank_write = write_valid && !write_side
                       && write_half == 1'(half) && write_group == 2'(group);

      kiln_clock_gate bank_gate (
        .clk         (clk),
        .enable      (bank_write),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
      );

      always_ff @(posedge bank_clk)
        bank <= write_data;

      assign top_samples[(half*4 + group)*80 +: 80] = bank;
    end
  end

  // Left samples refL[(n+1)U - 1] only, n = 0 to 7, since the upsampler
  // reads no other left sample. Bank p holds n = 2p and 2p + 1.
  for (genvar half = 0; half < 2; half++) begin : left_half
    for (genvar pair = 0; pair < 4; pair++) begin : left_pair
      logic        bank_write;
      logic        bank_clk;
      logic [19:0] bank_data;
      logic [19:0] bank;

      assign bank_write = write_valid && write_side && write_half == 1'(half)
                       && (write_size == 2'd3 ? write_group == 2'(pair)
                                              : write_group == 2'(pair / 2));

      if (pair % 2 == 0) begin : even_pair
        assign bank_data = write_size == 2'd3 ? {sample[7], sample[3]}
                                              : {sample[3], sample[1]};
      end else begin : odd_pair
        assign bank_data = write_size == 2'd3 ? {sample[7], sample[3]}
                                              : {sample[7], sample[5]};
      end

      kiln_clock_gate bank_gate (
        .clk         (clk),
        .enable      (bank_write),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
      );

      always_ff @(posedge bank_clk)
        bank <= bank_data;

      assign left_samples[(half*8 + pair*2)*10 +: 20] = bank;
    end
  end

  // Block size of each half
  logic [1:0] half_size [2];

  always_ff @(posedge clk) begin
    if (write_valid)
      half_size[write_half] <= write_size;
  end

  // ----------------------------------------------------------------
  // Downsampling
  // ----------------------------------------------------------------

  // Partial sums
  logic [10:0] pair_sum [4];
  logic [11:0] quad_sum [2];

  always_comb begin
    for (int k = 0; k < 4; k++)
      pair_sum[k] = {1'b0, sample[2*k]} + {1'b0, sample[2*k+1]};
    for (int k = 0; k < 2; k++)
      quad_sum[k] = {1'b0, pair_sum[2*k]} + {1'b0, pair_sum[2*k+1]};
  end

  logic        sum_valid;
  logic        sum_half;
  logic        sum_side;
  logic [1:0]  sum_group;
  logic [1:0]  sum_size;
  logic [10:0] pair_total [4];
  logic [11:0] quad_total [2];
  logic        sum_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= write_valid;
  end

  kiln_clock_gate sum_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_half   <= write_half;
    sum_side   <= write_side;
    sum_group  <= write_group;
    sum_size   <= write_size;
    for (int k = 0; k < 4; k++)
      pair_total[k] <= pair_sum[k];
    for (int k = 0; k < 2; k++)
      quad_total[k] <= quad_sum[k];
  end

  // Rounded means over 2, 4 and 8 samples
  logic [9:0] pair_mean [4];
  logic [9:0] quad_mean [2];
  logic [9:0] octet_mean;

  always_comb begin
    for (int k = 0; k < 4; k++)
      pair_mean[k] = 10'(({1'b0, pair_total[k]} + 12'd1) >> 1);
    for (int k = 0; k < 2; k++)
      quad_mean[k] = 10'(({1'b0, quad_total[k]} + 13'd2) >> 2);
    octet_mean = 10'(({1'b0, quad_total[0]} + {1'b0, quad_total[1]} + 13'd4) >> 3);
  end

  // Reduced store, redT then redL of each half
  logic [159:0] reduced_samples;

  for (genvar half = 0; half < 2; half++) begin : reduced_half
    for (genvar side = 0; side < 2; side++) begin : reduced_side
      for (genvar index = 0; index < 4; index++) begin : reduced_index
        logic       group_match;
        logic       entry_write;
        logic       entry_clk;
        logic [9:0] entry_data;
        logic [9:0] entry;

        always_comb begin
          case (sum_size)
            2'd0, 2'd1: begin
              group_match = sum_group == 2'd0;
              entry_data  = pair_mean[index];
            end
            2'd2: begin
              group_match = sum_group == 2'(index / 2);
              entry_data  = quad_mean[index % 2];
            end
            default: begin
              group_match = sum_group == 2'(index);
              entry_data  = octet_mean;
            end
          endcase
        end

        assign entry_write = sum_valid && group_match
                          && sum_half == 1'(half) && sum_side == 1'(side);

        kiln_clock_gate entry_gate (
          .clk         (clk),
          .enable      (entry_write),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk)
          entry <= entry_data;

        assign reduced_samples[((half*2 + side)*4 + index)*10 +: 10] = entry;
      end
    end
  end

  // ----------------------------------------------------------------
  // Input vector
  // ----------------------------------------------------------------

  // One-hot source of the first side: {half, transposed}
  logic [3:0]  select_source;
  logic        select_class0;
  logic        select_class2;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      select_source[k] <= {pv_half, pv_transposed} == 2'(k);
    select_class0 <= half_size[pv_half] == 2'd0;
    select_class2 <= half_size[pv_half][1];
  end

  // An unused input takes pTemp[0] as its minuend, which makes it 0: p[7]
  // of class 2, and p[4] to p[7] of class 0.
  logic [9:0]  first [4];
  logic [9:0]  second [4];
  logic [9:0]  ptemp [8];
  logic [9:0]  minuend [8];
  logic [87:0] vector;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      first[i]  = 10'd0;
      second[i] = 10'd0;
      for (int k = 0; k < 4; k++) begin
        first[i]  = first[i] | ({10{select_source[k]}} & reduced_samples[((k / 2)*8 + (k % 2)*4 + i)*10 +: 10]);
        second[i] = second[i] | ({10{select_source[k]}} & reduced_samples[((k / 2)*8 + (1 - k % 2)*4 + i)*10 +: 10]);
      end
    end

    // pTemp, two or four samples from each side
    if (select_class0) begin
      ptemp[0] = first[0];
      ptemp[1] = first[1];
      ptemp[2] = second[0];
      ptemp[3] = second[1];
      for (int i = 4; i < 8; i++)
        ptemp[i] = first[0];
    end else begin
      for (int i = 0; i < 4; i++) begin
        ptemp[i]     = first[i];
        ptemp[i + 4] = second[i];
      end
    end

    // p[i] = minuend[i] - pTemp[0]
    for (int i = 0; i < 8; i++) begin
      if (select_class2)
        minuend[i] = i < 7 ? ptemp[(i + 1) % 8] : ptemp[0];
      else
        minuend[i] = i == 0 ? 10'd512 : ptemp[i];
      vector[11*i +: 11] = {1'b0, minuend[i]} - {1'b0, ptemp[0]};
    end
  end

  always_ff @(posedge clk) begin
    pv_data   <= vector;
    pv_ptemp0 <= ptemp[0];
  end

endmodule
