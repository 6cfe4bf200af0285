// ----------------------------------------------------------------
// kiln_mip_upsample.sv  Reduced prediction buffers and upsampling
// ----------------------------------------------------------------

module kiln_mip_upsample (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rd_we,
  input  logic         rd_buf,
  input  logic [3:0]   rd_word,
  input  logic         rd_half,
  input  logic [1:0]   rd_size,
  input  logic         rd_transposed,
  input  logic [79:0]  rd_data,

  input  logic         up_en,
  input  logic         up_buf,
  input  logic [6:0]   up_beat,
  output logic [79:0]  up_data,

  input  logic [639:0] top_samples,
  input  logic [159:0] left_samples
);

  // ((4 - weight) near + weight far + 2) >> 2 for weight 0 to 4, formed as
  // two rounded means so that no multiplier is needed
  function automatic logic [9:0] interpolate(
    input logic [9:0] near,
    input logic [9:0] far,
    input logic [2:0] weight
  );
    logic [9:0] floor_mean;
    logic [9:0] first;
    logic [9:0] second;

    floor_mean = 10'(({1'b0, near} + {1'b0, far}) >> 1);
    case (weight)
      3'd0: begin
        first  = near;
        second = near;
      end
      3'd1: begin
        first  = floor_mean;
        second = near;
      end
      3'd2: begin
        first  = near;
        second = far;
      end
      3'd3: begin
        first  = floor_mean;
        second = far;
      end
      default: begin
        first  = far;
        second = far;
      end
    endcase
    return 10'(({1'b0, first} + {1'b0, second} + 11'd1) >> 1);
  endfunction

  // ----------------------------------------------------------------
  // Reduced buffer write
  // ----------------------------------------------------------------

  logic        write_valid;
  logic        write_buf;
  logic [3:0]  write_word;
  logic [1:0]  write_size;
  logic        write_transposed;
  logic [79:0] write_data;
  logic        input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= rd_we;
  end

  kiln_clock_gate input_gate (
    .clk         (clk),
    .enable      (rd_we),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    write_buf        <= rd_buf;
    write_word       <= rd_word;
    write_size       <= rd_size;
    write_transposed <= rd_transposed;
    write_data       <= rd_data;
  end

  // Each buffer holds the reduced block after transposition, row l and
  // column c in entry (l, c), a 4x4 block in rows and columns 0 to 3. The
  // words are mapped onto segments of four outputs: a class 2 word q is
  // segment q, a class 1 word q segment 2q, and a class 0 word q segments
  // 4q and 4q + 2. Segment s fills row s/2, columns 4(s%2) to 4(s%2) + 3,
  // or for a transposed mode column s/2, rows 4(s%2) to 4(s%2) + 3.
  logic [15:0] segment;
  logic        word_class0;

  assign word_class0 = write_size == 2'd0;

  always_comb begin
    segment = 16'd0;
    case (write_size)
      2'd0: begin
        if (write_word[3:1] == 3'd0) begin
          segment[{1'b0, write_word[0], 2'b00}] = 1'b1;
          segment[{1'b0, write_word[0], 2'b10}] = 1'b1;
        end
      end
      2'd1: begin
        if (write_word[3:2] == 2'd0)
          segment[{1'b0, write_word[1:0], 1'b0}] = 1'b1;
      end
      default: begin
        segment[write_word] = 1'b1;
      end
    endcase
  end

  // Entries of both buffers
  logic [1:0]  buffer_size [2];
  logic        buffer_half [2];
  logic [79:0] line_value [2][8];

  for (genvar line = 0; line < 8; line++) begin : entry_line
    for (genvar column = 0; column < 8; column++) begin : entry_column
      localparam int NORMAL_SEGMENT      = line * 2 + column / 4;
      localparam int TRANSPOSED_SEGMENT  = column * 2 + line / 4;
      localparam bit CLASS0_ENTRY        = line < 4 && column < 4;
      localparam int NORMAL_POSITION     = column % 4;
      localparam int TRANSPOSED_POSITION = line % 4;
      localparam int NORMAL_CLASS0       = CLASS0_ENTRY ? column + 4 * (line % 2) : NORMAL_POSITION;
      localparam int TRANSPOSED_CLASS0   = CLASS0_ENTRY ? line + 4 * (column % 2) : TRANSPOSED_POSITION;

      logic       entry_write;
      logic [9:0] entry_data;

      assign entry_write = write_valid && (write_transposed ? segment[TRANSPOSED_SEGMENT]
                                                            : segment[NORMAL_SEGMENT]);

      always_comb begin
        case ({write_transposed, word_class0})
          2'b00:   entry_data = write_data[NORMAL_POSITION*10 +: 10];
          2'b01:   entry_data = write_data[NORMAL_CLASS0*10 +: 10];
          2'b10:   entry_data = write_data[TRANSPOSED_POSITION*10 +: 10];
          default: entry_data = write_data[TRANSPOSED_CLASS0*10 +: 10];
        endcase
      end

      for (genvar buffer = 0; buffer < 2; buffer++) begin : entry_buffer
        logic       value_clk;
        logic [9:0] value;

        kiln_clock_gate value_gate (
          .clk         (clk),
          .enable      (entry_write && write_buf == 1'(buffer)),
          .test_enable (scan_en),
          .gated_clk   (value_clk)
        );

        always_ff @(posedge value_clk)
          value <= entry_data;

        assign line_value[buffer][line][column*10 +: 10] = value;
      end
    end
  end

  // Size and boundary half of each buffer, taken from the port so that a
  // drain may start in the cycle after the last word
  always_ff @(posedge clk) begin
    if (rd_we) begin
      buffer_size[rd_buf] <= rd_size;
      buffer_half[rd_buf] <= rd_half;
    end
  end

  // ----------------------------------------------------------------
  // Beat decode
  // ----------------------------------------------------------------

  // A beat in row y needs reduced rows n = y / U and n - 1, one even and
  // one odd. Each comes from its own 4:1 row select, and the vertical
  // weight is mirrored when n is even instead of swapping the rows. A 4x4
  // beat takes rows 2 beat (even) and 2 beat + 1 (odd) whole. The decode
  // is placed ahead of the first register, so that the row select of the
  // next stage starts from one-hot flops.
  logic [1:0] request_size;
  logic       request_half;
  logic [2:0] reduced_row;
  logic [1:0] even_pair;
  logic [1:0] odd_pair;
  logic [2:0] vertical_weight;
  logic [1:0] request_window;
  logic [1:0] request_group;
  logic [2:0] request_weight;
  logic       request_top;

  always_comb begin
    request_size = buffer_size[up_buf];
    request_half = buffer_half[up_buf];

    case (request_size)
      2'd3: begin
        reduced_row     = {up_beat[6:5], up_beat[2]};
        vertical_weight = {1'b0, up_beat[1:0]} + 3'd1;
        request_window  = up_beat[4:3];
        request_group   = up_beat[4:3];
      end
      2'd2: begin
        reduced_row     = {up_beat[4], up_beat[2:1]};
        vertical_weight = up_beat[0] ? 3'd4 : 3'd2;
        request_window  = {up_beat[3], 1'b0};
        request_group   = {1'b0, up_beat[3]};
      end
      default: begin
        reduced_row     = {1'b0, up_beat[2:1]};
        vertical_weight = up_beat[0] ? 3'd4 : 3'd2;
        request_window  = 2'd0;
        request_group   = 2'd0;
      end
    endcase

    if (request_size == 2'd0) begin
      even_pair      = {1'b0, up_beat[0]};
      odd_pair       = {1'b0, up_beat[0]};
      request_top    = 1'b0;
      request_weight = 3'd0;
    end else begin
      even_pair      = reduced_row[2:1];
      odd_pair       = reduced_row[0] ? reduced_row[2:1] : reduced_row[2:1] - 2'd1;
      request_top    = reduced_row == 3'd0;
      request_weight = reduced_row[0] ? vertical_weight : 3'd4 - vertical_weight;
    end
  end

  logic       beat_valid;
  logic       request_clk;
  logic [7:0] even_select;
  logic [7:0] odd_select;
  logic [7:0] even_left_select;
  logic [7:0] odd_left_select;
  logic [3:0] window_select;
  logic [7:0] beat_top_select;
  logic       beat_top;
  logic       beat_small;
  logic       beat_quarter;
  logic [2:0] beat_weight;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= up_en;
  end

  kiln_clock_gate request_gate (
    .clk         (clk),
    .enable      (up_en),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    for (int k = 0; k < 8; k++) begin
      even_select[k]      <= {up_buf, even_pair} == 3'(k);
      odd_select[k]       <= {up_buf, odd_pair} == 3'(k);
      even_left_select[k] <= {request_half, even_pair} == 3'(k);
      odd_left_select[k]  <= {request_half, odd_pair} == 3'(k);
      beat_top_select[k]  <= {request_half, request_group} == 3'(k);
    end
    for (int k = 0; k < 4; k++)
      window_select[k] <= request_window == 2'(k);
    beat_top     <= request_top;
    beat_small   <= request_size == 2'd0;
    beat_quarter <= request_size == 2'd3;
    beat_weight  <= request_weight;
  end

  // ----------------------------------------------------------------
  // Row fetch
  // ----------------------------------------------------------------

  // Slots 0 to 4 are reduced columns 2 window - 1 to 2 window + 3, where
  // column -1 is the left boundary sample of the row. Slots 3 and 4 are
  // used only with U = 2 (window 0 or 2).
  function automatic logic [49:0] window_slots(
    input logic [79:0] row,
    input logic [9:0]  left,
    input logic [3:0]  window
  );
    logic [9:0] column [8];
    logic [9:0] slot [5];

    for (int c = 0; c < 8; c++)
      column[c] = row[c*10 +: 10];
    slot[0] = ({10{window[0]}} & left) | ({10{window[1]}} & column[1])
            | ({10{window[2]}} & column[3]) | ({10{window[3]}} & column[5]);
    slot[1] = ({10{window[0]}} & column[0]) | ({10{window[1]}} & column[2])
            | ({10{window[2]}} & column[4]) | ({10{window[3]}} & column[6]);
    slot[2] = ({10{window[0]}} & column[1]) | ({10{window[1]}} & column[3])
            | ({10{window[2]}} & column[5]) | ({10{window[3]}} & column[7]);
    slot[3] = window[2] ? column[6] : column[2];
    slot[4] = window[2] ? column[7] : column[3];
    return {slot[4], slot[3], slot[2], slot[1], slot[0]};
  endfunction

  // Row and left sample selects
  logic [79:0] even_row;
  logic [79:0] odd_row;
  logic [9:0]  even_left;
  logic [9:0]  odd_left;

  always_comb begin
    even_row  = 80'd0;
    odd_row   = 80'd0;
    even_left = 10'd0;
    odd_left  = 10'd0;
    for (int k = 0; k < 8; k++) begin
      even_row  = even_row | ({80{even_select[k]}} & line_value[k / 4][2 * (k % 4)]);
      odd_row   = odd_row | ({80{odd_select[k]}} & line_value[k / 4][2 * (k % 4) + 1]);
      even_left = even_left | ({10{even_left_select[k]}} & left_samples[(8 * (k / 4) + 2 * (k % 4))*10 +: 10]);
      odd_left  = odd_left | ({10{odd_left_select[k]}} & left_samples[(8 * (k / 4) + 2 * (k % 4) + 1)*10 +: 10]);
    end
  end

  // Rounded means of neighboring slots, and the parity of each sum for the
  // quarter points of the next stage. A 4x4 row is laid out here so that
  // the U = 2 pattern of the next stage passes columns 0 to 3 (slots 1 to
  // 4) to samples 0 to 3 and again to samples 4 to 7.
  function automatic logic [91:0] prepare_row(
    input logic [49:0] slots,
    input logic        small_block
  );
    logic [9:0] slot [5];
    logic [9:0] mean [4];
    logic [9:0] kept [5];
    logic [1:0] parity;

    for (int j = 0; j < 5; j++) begin
      slot[j] = slots[j*10 +: 10];
      kept[j] = slot[j];
    end
    for (int j = 0; j < 4; j++)
      mean[j] = 10'(({1'b0, slot[j]} + {1'b0, slot[j+1]} + 11'd1) >> 1);
    for (int j = 0; j < 2; j++)
      parity[j] = slot[j][0] ^ slot[j+1][0];

    if (small_block) begin
      mean[0] = slot[1];
      kept[1] = slot[2];
      mean[1] = slot[3];
      kept[2] = slot[4];
      mean[2] = slot[1];
      kept[3] = slot[2];
      mean[3] = slot[3];
    end

    return {parity, mean[3], mean[2], mean[1], mean[0],
            kept[4], kept[3], kept[2], kept[1], kept[0]};
  endfunction

  logic        fetch_valid;
  logic        fetch_clk;
  logic [91:0] even_prepared;
  logic [91:0] odd_prepared;
  logic        row_top;
  logic        row_small;
  logic        row_quarter;
  logic [2:0]  row_weight;
  logic [7:0]  row_top_select;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= beat_valid;
  end

  kiln_clock_gate fetch_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    even_prepared  <= prepare_row(window_slots(even_row, even_left, window_select), beat_small);
    odd_prepared   <= prepare_row(window_slots(odd_row, odd_left, window_select), beat_small);
    row_top        <= beat_top;
    row_small      <= beat_small;
    row_quarter    <= beat_quarter;
    row_weight     <= beat_weight;
    row_top_select <= beat_top_select;
  end

  // ----------------------------------------------------------------
  // Horizontal upsampling
  // ----------------------------------------------------------------

  // With U = 2 the samples are the means and the slots in turn. With U = 4
  // the quarter points (3a + b + 2) >> 2 and (a + 3b + 2) >> 2 equal
  // (floor mean + a + 1) >> 1 and (floor mean + b + 1) >> 1, and the floor
  // mean is the rounded mean less the parity.
  function automatic logic [79:0] horizontal(
    input logic [91:0] prepared,
    input logic        quarter
  );
    logic [9:0] slot [5];
    logic [9:0] mean [4];
    logic [1:0] parity;
    logic [9:0] quarter_low [2];
    logic [9:0] quarter_high [2];
    logic [9:0] sample [8];

    for (int j = 0; j < 5; j++)
      slot[j] = prepared[j*10 +: 10];
    for (int j = 0; j < 4; j++)
      mean[j] = prepared[50 + j*10 +: 10];
    parity = prepared[91:90];

    for (int j = 0; j < 2; j++) begin
      quarter_low[j]  = 10'(({1'b0, mean[j]} + {1'b0, slot[j]} + {10'd0, !parity[j]}) >> 1);
      quarter_high[j] = 10'(({1'b0, mean[j]} + {1'b0, slot[j+1]} + {10'd0, !parity[j]}) >> 1);
    end

    if (quarter) begin
      for (int j = 0; j < 2; j++) begin
        sample[4*j]     = quarter_low[j];
        sample[4*j + 1] = mean[j];
        sample[4*j + 2] = quarter_high[j];
        sample[4*j + 3] = slot[j+1];
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        sample[2*j]     = mean[j];
        sample[2*j + 1] = slot[j+1];
      end
    end

    return {sample[7], sample[6], sample[5], sample[4], sample[3], sample[2], sample[1], sample[0]};
  endfunction

  // Above reduced row 0 lies refT itself
  logic [79:0] top_window;
  logic [79:0] even_horizontal;
  logic [79:0] odd_horizontal;

  always_comb begin
    top_window = 80'd0;
    for (int k = 0; k < 8; k++)
      top_window = top_window | ({80{row_top_select[k]}} & top_samples[k*80 +: 80]);
    even_horizontal = horizontal(even_prepared, row_quarter);
    odd_horizontal  = row_top ? top_window : horizontal(odd_prepared, row_quarter);
  end

  logic        row_valid;
  logic        row_clk;
  logic [79:0] even_upsampled;
  logic [79:0] odd_upsampled;
  logic [2:0]  left_weight;
  logic [2:0]  right_weight;

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= fetch_valid;
  end

  kiln_clock_gate row_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    even_upsampled <= even_horizontal;
    odd_upsampled  <= odd_horizontal;
    left_weight    <= row_small ? 3'd0 : row_weight;
    right_weight   <= row_small ? 3'd4 : row_weight;
  end

  // ----------------------------------------------------------------
  // Vertical upsampling
  // ----------------------------------------------------------------

  // A 4x4 beat takes the even row for samples 0 to 3 (left weight 0) and
  // the odd row for samples 4 to 7 (right weight 4).
  logic [79:0] beat;

  always_comb begin
    for (int i = 0; i < 8; i++)
      beat[i*10 +: 10] = interpolate(even_upsampled[i*10 +: 10], odd_upsampled[i*10 +: 10],
                                     i < 4 ? left_weight : right_weight);
  end

  logic output_clk;

  kiln_clock_gate output_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    up_data <= beat;

endmodule
