// ----------------------------------------------------------------
// kiln_array.sv  Multiplier array, tap sum, rounding and clipping
// ----------------------------------------------------------------

module kiln_array
  import kiln_pkg::RD_FIFO_DEPTH;
#(
  parameter int MULTIPLIERS = kiln_pkg::MULTIPLIERS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Beat issue
  input  logic                      is_beat,
  input  logic                      is_planar,
  input  logic [1:0]                is_size,
  input  logic                      is_half,
  input  logic                      is_dc,
  input  logic                      is_dc_half,
  input  logic                      is_mx,
  input  logic [7:0]                is_mx_addr,
  input  logic                      is_mx_buf,
  input  logic [3:0]                is_mx_word,
  input  logic                      is_mx_transposed,

  // Regular operands, in the operand cycle
  input  logic [11*MULTIPLIERS-1:0] lane_sample,
  input  logic [8*MULTIPLIERS-1:0]  lane_coef,
  input  logic [19:0]               dc_value,

  // kiln_mip, after the clamps
  output logic                      pv_half,
  output logic                      pv_transposed,
  input  logic [87:0]               pv_data,
  input  logic [9:0]                pv_ptemp0,
  output logic                      wt_re,
  output logic [7:0]                wt_raddr,
  input  logic [255:0]              wt_rdata,
  output logic                      rd_pending,
  output logic                      rd_pending_last,
  input  logic                      rd_take,
  output logic                      rd_we,
  output logic                      rd_buf,
  output logic [3:0]                rd_word,
  output logic                      rd_half,
  output logic [1:0]                rd_size,
  output logic                      rd_transposed,
  output logic [79:0]               rd_data,

  // Array queue of kiln_satd
  output logic                      arr_valid,
  output logic [79:0]               arr_data
);

  localparam int LANES = MULTIPLIERS / 4;

  // ----------------------------------------------------------------
  // Control pipeline
  // ----------------------------------------------------------------

  // Stage s holds the beat that is s cycles past its issue. Operands load
  // at the end of stage 4, products at 5, lane sums at 6 and results at 7.
  localparam int STAGES = 7;

  logic       stage_beat       [1:STAGES];
  logic       stage_dc         [1:STAGES];
  logic       stage_mx         [1:STAGES];
  logic       stage_planar     [1:STAGES];
  logic [1:0] stage_size       [1:STAGES];
  logic       stage_half       [1:STAGES];
  logic       stage_dc_half    [1:STAGES];
  logic [7:0] stage_addr       [1:STAGES];
  logic       stage_buf        [1:STAGES];
  logic [3:0] stage_word       [1:STAGES];
  logic       stage_transposed [1:STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        stage_beat[s] <= 1'b0;
        stage_dc[s]   <= 1'b0;
        stage_mx[s]   <= 1'b0;
      end
    end else begin
      stage_beat[1] <= is_beat;
      stage_dc[1]   <= is_dc;
      stage_mx[1]   <= is_mx;
      for (int s = 2; s <= STAGES; s++) begin
        stage_beat[s] <= stage_beat[s-1];
        stage_dc[s]   <= stage_dc[s-1];
        stage_mx[s]   <= stage_mx[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_planar[1]     <= is_planar;
    stage_size[1]       <= is_size;
    stage_half[1]       <= is_half;
    stage_dc_half[1]    <= is_dc_half;
    stage_addr[1]       <= is_mx_addr;
    stage_buf[1]        <= is_mx_buf;
    stage_word[1]       <= is_mx_word;
    stage_transposed[1] <= is_mx_transposed;
    for (int s = 2; s <= STAGES; s++) begin
      stage_planar[s]     <= stage_planar[s-1];
      stage_size[s]       <= stage_size[s-1];
      stage_half[s]       <= stage_half[s-1];
      stage_dc_half[s]    <= stage_dc_half[s-1];
      stage_addr[s]       <= stage_addr[s-1];
      stage_buf[s]        <= stage_buf[s-1];
      stage_word[s]       <= stage_word[s-1];
      stage_transposed[s] <= stage_transposed[s-1];
    end
  end

  // Input vector select two cycles and weight read one cycle ahead of the
  // operand load
  assign pv_half       = stage_half[2];
  assign pv_transposed = stage_transposed[2];
  assign wt_re         = stage_mx[3];
  assign wt_raddr      = stage_addr[3];

  // ----------------------------------------------------------------
  // Operand registers
  // ----------------------------------------------------------------

  // Lane L tap t takes weight byte 4L+t. Class 0 lanes take p[t], and the
  // lane pairs of classes 1 and 2 take p[4(L mod 2)+t].
  logic signed [7:0]  operand_coef   [MULTIPLIERS];
  logic signed [10:0] operand_sample [MULTIPLIERS];
  logic [9:0]         operand_ptemp0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < MULTIPLIERS; i++) begin
      if (stage_mx[4]) begin
        operand_coef[i]   <= wt_rdata[8*i +: 8];
        operand_sample[i] <= stage_size[4] == 2'd0 ? pv_data[11*(i%4) +: 11]
                                                   : pv_data[11*(i%8) +: 11];
      end else begin
        operand_coef[i]   <= lane_coef[8*i +: 8];
        operand_sample[i] <= lane_sample[11*i +: 11];
      end
    end
    operand_ptemp0 <= pv_ptemp0;
  end

  // ----------------------------------------------------------------
  // Multiply and tap sum
  // ----------------------------------------------------------------

  // Each coefficient is recoded into four radix-4 Booth digits. The 16
  // partial products of a lane and one constant row are reduced in carry
  // save form, and only the two final rows are registered. A partial
  // product q + neg, with q = (0, s or 2s) inverted when neg is set, has
  // its sign bit inverted and -2^11 moved into the constant row.
  localparam int WIDTH = 21;
  localparam int ROWS  = 17;

  // Rows left after each carry save level, three rows into two
  localparam int LEVELS = 6;
  localparam int LEVEL_ROWS [LEVELS+1] = '{17, 12, 8, 6, 4, 3, 2};

  // Constant row: -2^(2j+11) for the four digits of four multipliers
  localparam logic [WIDTH-1:0] SIGN_CORRECTION = WIDTH'(-(4 * (2**11 + 2**13 + 2**15 + 2**17)));

  function automatic logic [WIDTH-1:0] partial_product(
    input logic [7:0]  coef,
    input logic [10:0] sample,
    input int          digit
  );
    logic        low;
    logic        middle;
    logic        high;
    logic        one;
    logic        two;
    logic [11:0] magnitude;
    logic [11:0] row;
    low       = digit == 0 ? 1'b0 : coef[2*digit - 1];
    middle    = coef[2*digit];
    high      = coef[2*digit + 1];
    one       = low ^ middle;
    two       = (high && !middle && !low) || (!high && middle && low);
    magnitude = ({12{one}} & {sample[10], sample}) | ({12{two}} & {sample, 1'b0});
    row       = magnitude ^ {12{high}};
    return WIDTH'({!row[11], row[10:0]}) << (2 * digit);
  endfunction

  logic [WIDTH-1:0] lane_sum_row   [LANES];
  logic [WIDTH-1:0] lane_carry_row [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [WIDTH-1:0] rows [ROWS];
      logic [WIDTH-1:0] next [ROWS];
      logic [2:0]       top_increments;

      // The increment of digit j fills a free low bit of digit j + 1, and
      // the four increments of the top digits go into the constant row.
      top_increments = 3'd0;
      for (int t = 0; t < 4; t++) begin
        for (int j = 0; j < 4; j++) begin
          rows[4*t + j] = partial_product(operand_coef[4*l + t], operand_sample[4*l + t], j);
          if (j > 0)
            rows[4*t + j][2*j - 2] = operand_coef[4*l + t][2*j - 1];
        end
        top_increments = top_increments + 3'(operand_coef[4*l + t][7]);
      end
      rows[16]      = SIGN_CORRECTION;
      rows[16][8:6] = top_increments;

      for (int v = 0; v < LEVELS; v++) begin
        for (int g = 0; g < LEVEL_ROWS[v] / 3; g++) begin
          next[2*g]     = rows[3*g] ^ rows[3*g + 1] ^ rows[3*g + 2];
          next[2*g + 1] = WIDTH'(((rows[3*g] & rows[3*g + 1]) | (rows[3*g] & rows[3*g + 2])
                                  | (rows[3*g + 1] & rows[3*g + 2])) << 1);
        end
        for (int r = 3 * (LEVEL_ROWS[v] / 3); r < LEVEL_ROWS[v]; r++)
          next[r - LEVEL_ROWS[v] / 3] = rows[r];
        for (int r = 0; r < LEVEL_ROWS[v+1]; r++)
          rows[r] = next[r];
      end

      lane_sum_row[l]   = rows[0];
      lane_carry_row[l] = rows[1];
    end
  end

  logic [WIDTH-1:0] product_sum   [LANES];
  logic [WIDTH-1:0] product_carry [LANES];
  logic [9:0]       product_ptemp0;

  always_ff @(posedge clk) begin
    product_sum    <= lane_sum_row;
    product_carry  <= lane_carry_row;
    product_ptemp0 <= operand_ptemp0;
  end

  // ----------------------------------------------------------------
  // Tap sum
  // ----------------------------------------------------------------

  logic signed [20:0] lane_sum [LANES];
  logic [9:0]         sum_ptemp0;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      lane_sum[l] <= signed'(product_sum[l] + product_carry[l]);
    sum_ptemp0 <= product_ptemp0;
  end

  // ----------------------------------------------------------------
  // Round and clip
  // ----------------------------------------------------------------

  function automatic logic [9:0] clip(input logic signed [16:0] value);
    if (value < 0)
      clip = 10'd0;
    else if (value > 17'sd1023)
      clip = 10'd1023;
    else
      clip = value[9:0];
  endfunction

  logic signed [22:0] matrix_bias;

  assign matrix_bias = 23'sd32 + 23'(signed'({1'b0, sum_ptemp0, 6'd0}));

  // pTemp[0] is added as a multiple of 64 before the shift, which equals
  // adding it after the shift.
  // A DC beat may travel beside a matrix word, so the two results are
  // formed apart.
  logic [79:0] beat_result;
  logic [79:0] matrix_result;

  always_comb begin
    beat_result   = 80'd0;
    matrix_result = 80'd0;
    if (stage_dc[7]) begin
      for (int l = 0; l < LANES; l++)
        beat_result[10*l +: 10] = dc_value[10*stage_dc_half[7] +: 10];
    end else if (stage_planar[7]) begin
      for (int l = 0; l < LANES; l++)
        beat_result[10*l +: 10] = 10'((lane_sum[l] + (21'sd4 <<< stage_size[7])) >>> (3 + stage_size[7]));
    end else begin
      for (int l = 0; l < LANES; l++)
        beat_result[10*l +: 10] = clip(17'((lane_sum[l] + 21'sd32) >>> 6));
    end
    if (stage_size[7] == 2'd0) begin
      for (int l = 0; l < LANES; l++)
        matrix_result[10*l +: 10] = clip(17'((23'(lane_sum[l]) + matrix_bias) >>> 6));
    end else begin
      for (int o = 0; o < LANES / 2; o++)
        matrix_result[10*o +: 10] = clip(17'((23'(lane_sum[2*o]) + 23'(lane_sum[2*o+1]) + matrix_bias) >>> 6));
    end
  end

  logic        out_arr;
  logic [79:0] out_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_arr <= 1'b0;
    else
      out_arr <= stage_dc[7] || stage_beat[7];
  end

  always_ff @(posedge clk)
    out_data <= beat_result;

  assign arr_valid = out_arr;
  assign arr_data  = out_data;

  // ----------------------------------------------------------------
  // Reduced prediction queue
  // ----------------------------------------------------------------

  // Words wait here until kiln_sched lets them into their reduced buffer,
  // which is only after the buffer's previous drain has read it.
  localparam int POINTER = $clog2(RD_FIFO_DEPTH);

  typedef struct packed {
    logic [79:0] data;
    logic        buffer;
    logic [3:0]  word;
    logic        half;
    logic [1:0]  size;
    logic        transposed;
  } queue_entry_t;

  queue_entry_t       queue_in;
  wire  queue_entry_t queue_entry [RD_FIFO_DEPTH];
  queue_entry_t       queue_head;
  logic [POINTER-1:0] queue_write;
  logic [POINTER-1:0] queue_read;
  logic [POINTER:0]   queue_count;
  logic               queue_push;

  assign queue_push = stage_mx[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_write <= queue_write == POINTER'(RD_FIFO_DEPTH - 1) ? '0 : queue_write + 1'b1;
      if (rd_take)
        queue_read <= queue_read == POINTER'(RD_FIFO_DEPTH - 1) ? '0 : queue_read + 1'b1;
      queue_count <= queue_count + (POINTER+1)'(queue_push) - (POINTER+1)'(rd_take);
    end
  end

  assign queue_in = '{
    data:       matrix_result,
    buffer:     stage_buf[7],
    word:       stage_word[7],
    half:       stage_half[7],
    size:       stage_size[7],
    transposed: stage_transposed[7]
  };

  // One clock gate per entry
  for (genvar e = 0; e < RD_FIFO_DEPTH; e++) begin : g_entry
    logic         entry_clk;
    queue_entry_t entry;

    kiln_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write == POINTER'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= queue_in;

    assign queue_entry[e] = entry;
  end

  assign queue_head = queue_entry[queue_read];

  assign rd_pending    = queue_count != '0;
  assign rd_we         = rd_take;
  assign rd_buf        = queue_head.buffer;
  assign rd_word       = queue_head.word;
  assign rd_half       = queue_head.half;
  assign rd_size       = queue_head.size;
  assign rd_transposed = queue_head.transposed;
  assign rd_data       = queue_head.data;

  always_comb begin
    case (rd_size)
      2'd0:    rd_pending_last = rd_word == 4'd1;
      2'd1:    rd_pending_last = rd_word == 4'd3;
      default: rd_pending_last = rd_word == 4'd15;
    endcase
  end

endmodule
