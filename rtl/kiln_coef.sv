// ----------------------------------------------------------------
// kiln_coef.sv  Angular phase, taps and planar weights
// ----------------------------------------------------------------

module kiln_coef
#(
  parameter int MULTIPLIERS = kiln_pkg::MULTIPLIERS
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Beat issue
  input  logic                     is_beat,
  input  logic                     is_planar,
  input  logic [6:0]               is_mode,
  input  logic [1:0]               is_size,
  input  logic                     is_half,
  input  logic [4:0]               is_row,
  input  logic [4:0]               is_x0,
  input  logic                     is_first,

  // Projection fill, two entries per beat
  output logic                     fl_valid,
  output logic                     fl_half,
  output logic                     fl_transposed,
  output logic [1:0]               fl_size,
  output logic [3:0]               fl_pair,
  output logic [10:0]              fl_index0,
  output logic [10:0]              fl_index1,

  // Window description
  output logic                     wn_planar,
  output logic [1:0]               wn_size,
  output logic                     wn_half,
  output logic                     wn_transposed,
  output logic                     wn_filtered,
  output logic                     wn_ext,
  output logic [4:0]               wn_row,
  output logic [6:0]               wn_start_a,
  output logic [4:0]               wn_start_b,
  output logic [10:0]              wn_clamp_a,
  output logic [6:0]               wn_clamp_b,

  // Lane coefficients, lane L tap t in bits [8(4L+t)+7:8(4L+t)]
  output logic [8*MULTIPLIERS-1:0] lane_coef
);

  localparam int LANES = MULTIPLIERS / 4;

  // ----------------------------------------------------------------
  // Tables
  // ----------------------------------------------------------------

  function automatic logic signed [6:0] angle_of(input logic [6:0] mode);
    logic [5:0] side;
    side = mode <= 7'd34 ? 6'(mode) : 6'(7'd68 - mode);
    case (side)
      6'd2:    angle_of = 7'sd32;
      6'd3:    angle_of = 7'sd29;
      6'd4:    angle_of = 7'sd26;
      6'd5:    angle_of = 7'sd23;
      6'd6:    angle_of = 7'sd20;
      6'd7:    angle_of = 7'sd18;
      6'd8:    angle_of = 7'sd16;
      6'd9:    angle_of = 7'sd14;
      6'd10:   angle_of = 7'sd12;
      6'd11:   angle_of = 7'sd10;
      6'd12:   angle_of = 7'sd8;
      6'd13:   angle_of = 7'sd6;
      6'd14:   angle_of = 7'sd4;
      6'd15:   angle_of = 7'sd3;
      6'd16:   angle_of = 7'sd2;
      6'd17:   angle_of = 7'sd1;
      6'd19:   angle_of = -7'sd1;
      6'd20:   angle_of = -7'sd2;
      6'd21:   angle_of = -7'sd3;
      6'd22:   angle_of = -7'sd4;
      6'd23:   angle_of = -7'sd6;
      6'd24:   angle_of = -7'sd8;
      6'd25:   angle_of = -7'sd10;
      6'd26:   angle_of = -7'sd12;
      6'd27:   angle_of = -7'sd14;
      6'd28:   angle_of = -7'sd16;
      6'd29:   angle_of = -7'sd18;
      6'd30:   angle_of = -7'sd20;
      6'd31:   angle_of = -7'sd23;
      6'd32:   angle_of = -7'sd26;
      6'd33:   angle_of = -7'sd29;
      6'd34:   angle_of = -7'sd32;
      default: angle_of = 7'sd0;
    endcase
  endfunction

  // Magnitude of the inverse angle, by the magnitude of a negative angle
  function automatic logic [14:0] inverse_of(input logic [5:0] magnitude);
    case (magnitude)
      6'd1:    inverse_of = 15'd16384;
      6'd2:    inverse_of = 15'd8192;
      6'd3:    inverse_of = 15'd5461;
      6'd4:    inverse_of = 15'd4096;
      6'd6:    inverse_of = 15'd2731;
      6'd8:    inverse_of = 15'd2048;
      6'd10:   inverse_of = 15'd1638;
      6'd12:   inverse_of = 15'd1365;
      6'd14:   inverse_of = 15'd1170;
      6'd16:   inverse_of = 15'd1024;
      6'd18:   inverse_of = 15'd910;
      6'd20:   inverse_of = 15'd819;
      6'd23:   inverse_of = 15'd712;
      6'd26:   inverse_of = 15'd630;
      6'd29:   inverse_of = 15'd565;
      6'd32:   inverse_of = 15'd512;
      default: inverse_of = 15'd0;
    endcase
  endfunction

  // Cubic taps, f0 in bits 7:0
  function automatic logic [31:0] cubic_taps(input logic [4:0] phase);
    logic signed [7:0] f [4];
    case (phase)
      5'd0:    begin f[0] =  8'sd0; f[1] = 8'sd64; f[2] = 8'sd0;  f[3] =  8'sd0; end
      5'd1:    begin f[0] = -8'sd1; f[1] = 8'sd63; f[2] = 8'sd2;  f[3] =  8'sd0; end
      5'd2:    begin f[0] = -8'sd2; f[1] = 8'sd62; f[2] = 8'sd4;  f[3] =  8'sd0; end
      5'd3:    begin f[0] = -8'sd2; f[1] = 8'sd60; f[2] = 8'sd7;  f[3] = -8'sd1; end
      5'd4:    begin f[0] = -8'sd2; f[1] = 8'sd58; f[2] = 8'sd10; f[3] = -8'sd2; end
      5'd5:    begin f[0] = -8'sd3; f[1] = 8'sd57; f[2] = 8'sd12; f[3] = -8'sd2; end
      5'd6:    begin f[0] = -8'sd4; f[1] = 8'sd56; f[2] = 8'sd14; f[3] = -8'sd2; end
      5'd7:    begin f[0] = -8'sd4; f[1] = 8'sd55; f[2] = 8'sd15; f[3] = -8'sd2; end
      5'd8:    begin f[0] = -8'sd4; f[1] = 8'sd54; f[2] = 8'sd16; f[3] = -8'sd2; end
      5'd9:    begin f[0] = -8'sd5; f[1] = 8'sd53; f[2] = 8'sd18; f[3] = -8'sd2; end
      5'd10:   begin f[0] = -8'sd6; f[1] = 8'sd52; f[2] = 8'sd20; f[3] = -8'sd2; end
      5'd11:   begin f[0] = -8'sd6; f[1] = 8'sd49; f[2] = 8'sd24; f[3] = -8'sd3; end
      5'd12:   begin f[0] = -8'sd6; f[1] = 8'sd46; f[2] = 8'sd28; f[3] = -8'sd4; end
      5'd13:   begin f[0] = -8'sd5; f[1] = 8'sd44; f[2] = 8'sd29; f[3] = -8'sd4; end
      5'd14:   begin f[0] = -8'sd4; f[1] = 8'sd42; f[2] = 8'sd30; f[3] = -8'sd4; end
      5'd15:   begin f[0] = -8'sd4; f[1] = 8'sd39; f[2] = 8'sd33; f[3] = -8'sd4; end
      5'd16:   begin f[0] = -8'sd4; f[1] = 8'sd36; f[2] = 8'sd36; f[3] = -8'sd4; end
      5'd17:   begin f[0] = -8'sd4; f[1] = 8'sd33; f[2] = 8'sd39; f[3] = -8'sd4; end
      5'd18:   begin f[0] = -8'sd4; f[1] = 8'sd30; f[2] = 8'sd42; f[3] = -8'sd4; end
      5'd19:   begin f[0] = -8'sd4; f[1] = 8'sd29; f[2] = 8'sd44; f[3] = -8'sd5; end
      5'd20:   begin f[0] = -8'sd4; f[1] = 8'sd28; f[2] = 8'sd46; f[3] = -8'sd6; end
      5'd21:   begin f[0] = -8'sd3; f[1] = 8'sd24; f[2] = 8'sd49; f[3] = -8'sd6; end
      5'd22:   begin f[0] = -8'sd2; f[1] = 8'sd20; f[2] = 8'sd52; f[3] = -8'sd6; end
      5'd23:   begin f[0] = -8'sd2; f[1] = 8'sd18; f[2] = 8'sd53; f[3] = -8'sd5; end
      5'd24:   begin f[0] = -8'sd2; f[1] = 8'sd16; f[2] = 8'sd54; f[3] = -8'sd4; end
      5'd25:   begin f[0] = -8'sd2; f[1] = 8'sd15; f[2] = 8'sd55; f[3] = -8'sd4; end
      5'd26:   begin f[0] = -8'sd2; f[1] = 8'sd14; f[2] = 8'sd56; f[3] = -8'sd4; end
      5'd27:   begin f[0] = -8'sd2; f[1] = 8'sd12; f[2] = 8'sd57; f[3] = -8'sd3; end
      5'd28:   begin f[0] = -8'sd2; f[1] = 8'sd10; f[2] = 8'sd58; f[3] = -8'sd2; end
      5'd29:   begin f[0] = -8'sd1; f[1] = 8'sd7;  f[2] = 8'sd60; f[3] = -8'sd2; end
      5'd30:   begin f[0] =  8'sd0; f[1] = 8'sd4;  f[2] = 8'sd62; f[3] = -8'sd2; end
      default: begin f[0] =  8'sd0; f[1] = 8'sd2;  f[2] = 8'sd63; f[3] = -8'sd1; end
    endcase
    return {f[3], f[2], f[1], f[0]};
  endfunction

  // Smoothing taps, f0 in bits 7:0; phases 2j and 2j+1 give 16-j, 32-j, 16+j, j
  function automatic logic [31:0] gauss_taps(input logic [3:0] pair);
    logic [7:0] step;
    step = {4'd0, pair};
    return {step, 8'd16 + step, 8'd32 - step, 8'd16 - step};
  endfunction

  // ----------------------------------------------------------------
  // Stage 1: mode decode, beat count
  // ----------------------------------------------------------------

  logic              s1_valid;
  logic              s1_planar;
  logic [1:0]        s1_size;
  logic              s1_half;
  logic [4:0]        s1_row;
  logic [4:0]        s1_x0;
  logic              s1_first;
  logic signed [6:0] s1_angle;
  logic [14:0]       s1_inverse;
  logic              s1_transposed;
  logic              s1_filtered;
  logic              s1_gauss;
  logic              s1_ext;
  logic [4:0]        s1_beat;

  logic signed [6:0] issue_angle;
  logic [6:0]        issue_distance;
  logic [6:0]        issue_threshold;
  logic              issue_edge_mode;

  always_comb begin
    issue_angle     = is_planar ? 7'sd0 : angle_of(is_mode);
    issue_edge_mode = is_mode == 7'd2 || is_mode == 7'd34 || is_mode == 7'd66;
    if (is_mode >= 7'd34)
      issue_distance = is_mode >= 7'd50 ? is_mode - 7'd50 : 7'd50 - is_mode;
    else
      issue_distance = is_mode >= 7'd18 ? is_mode - 7'd18 : 7'd18 - is_mode;
    case (is_size)
      2'd0:    issue_threshold = 7'd24;
      2'd1:    issue_threshold = 7'd14;
      2'd2:    issue_threshold = 7'd2;
      default: issue_threshold = 7'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= is_beat;
  end

  // Stage registers run free, since every stage is used only in the cycle
  // after its load. The beat counter and the accumulators keep enables.
  always_ff @(posedge clk) begin
    s1_planar     <= is_planar;
    s1_size       <= is_size;
    s1_half       <= is_half;
    s1_row        <= is_row;
    s1_x0         <= is_x0;
    s1_first      <= is_first;
    s1_angle      <= issue_angle;
    s1_inverse    <= inverse_of(6'(-issue_angle));
    s1_transposed <= !is_planar && is_mode < 7'd34;
    s1_filtered   <= is_size != 2'd0 && (is_planar || issue_edge_mode);
    s1_gauss      <= !is_planar && !issue_edge_mode && issue_distance > issue_threshold;
    s1_ext        <= !is_planar && issue_angle < 0 && issue_angle != -7'sd32;
    if (is_beat)
      s1_beat <= is_first ? 5'd0 : s1_beat + 5'(!s1_beat[4]);
  end

  // ----------------------------------------------------------------
  // Stage 2: row products, projection accumulators
  // ----------------------------------------------------------------

  logic               s2_valid;
  logic               s2_planar;
  logic [1:0]         s2_size;
  logic               s2_half;
  logic [4:0]         s2_row;
  logic [4:0]         s2_x0;
  logic               s2_transposed;
  logic               s2_filtered;
  logic               s2_gauss;
  logic               s2_ext;
  logic signed [11:0] s2_product_a;
  logic signed [11:0] s2_product_b;
  logic [19:0]        s2_acc0;
  logic [19:0]        s2_acc1;
  logic [4:0]         s2_beat;

  logic signed [6:0]  row_a;
  logic signed [6:0]  row_b;

  assign row_a = 7'(s1_row) + 7'sd1;
  assign row_b = 7'(s1_row) + 7'sd2;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  // The accumulators hold n |I| + 256 for entries n - 1 = 2 beat and
  // 2 beat + 1, so that the projected index is bits 19:9.
  always_ff @(posedge clk) begin
    s2_planar     <= s1_planar;
    s2_size       <= s1_size;
    s2_half       <= s1_half;
    s2_row        <= s1_row;
    s2_x0         <= s1_x0;
    s2_transposed <= s1_transposed;
    s2_filtered   <= s1_filtered;
    s2_gauss      <= s1_gauss;
    s2_ext        <= s1_ext;
    s2_product_a  <= 12'(row_a * s1_angle);
    s2_product_b  <= 12'(row_b * s1_angle);
    s2_beat       <= s1_beat;
    if (s1_valid) begin
      if (s1_first) begin
        s2_acc0 <= {5'd0, s1_inverse} + 20'd256;
        s2_acc1 <= {4'd0, s1_inverse, 1'b0} + 20'd256;
      end else begin
        s2_acc0 <= s2_acc0 + {4'd0, s1_inverse, 1'b0};
        s2_acc1 <= s2_acc1 + {4'd0, s1_inverse, 1'b0};
      end
    end
  end

  assign fl_valid      = s2_valid && s2_ext && !s2_beat[4];
  assign fl_half       = s2_half;
  assign fl_transposed = s2_transposed;
  assign fl_size       = s2_size;
  assign fl_pair       = s2_beat[3:0];
  assign fl_index0     = s2_acc0[19:9];
  assign fl_index1     = s2_acc1[19:9];

  // ----------------------------------------------------------------
  // Stage 3: displacement, phase, taps, window start
  // ----------------------------------------------------------------

  logic signed [7:0] displacement_a;
  logic signed [7:0] displacement_b;
  logic signed [7:0] base_a;
  logic signed [7:0] base_b;
  logic signed [7:0] limit;
  logic [6:0]        start_a;
  logic [4:0]        start_b;
  logic [31:0]       taps_a;
  logic [31:0]       taps_b;

  always_comb begin
    displacement_a = 8'(s2_product_a >>> 5);
    displacement_b = 8'(s2_product_b >>> 5);
    limit          = 8'sd8 <<< s2_size;

    if (s2_planar) begin
      base_a = 8'(s2_x0);
      base_b = 8'sd0;
    end else begin
      base_a = 8'(s2_x0) + displacement_a;
      base_b = displacement_b;
    end

    // Forward extraction start, offset by 2 so that it is never negative
    if (s2_transposed) begin
      start_a = 7'd56 - 7'(base_a);
      start_b = 5'd6 - 5'(base_b);
    end else begin
      start_a = 7'd66 + 7'(base_a);
      start_b = 5'd12 + 5'(base_b);
    end

    taps_a = s2_gauss ? gauss_taps(s2_product_a[4:1]) : cubic_taps(s2_product_a[4:0]);
    taps_b = s2_gauss ? gauss_taps(s2_product_b[4:1]) : cubic_taps(s2_product_b[4:0]);
  end

  logic        s3_planar;
  logic [1:0]  s3_size;
  logic        s3_filtered;
  logic [4:0]  s3_row;
  logic [4:0]  s3_x0;
  logic [31:0] s3_taps_a;
  logic [31:0] s3_taps_b;
  logic signed [7:0] s3_base_a;
  logic signed [7:0] s3_base_b;
  logic signed [7:0] s3_limit;

  always_ff @(posedge clk) begin
    s3_planar     <= s2_planar;
    s3_size       <= s2_size;
    s3_filtered   <= s2_filtered;
    s3_row        <= s2_row;
    s3_x0         <= s2_x0;
    s3_taps_a     <= taps_a;
    s3_taps_b     <= taps_b;
    s3_base_a     <= base_a;
    s3_base_b     <= base_b;
    s3_limit      <= limit;
    wn_planar     <= s2_planar;
    wn_size       <= s2_size;
    wn_half       <= s2_half;
    wn_transposed <= s2_transposed;
    wn_filtered   <= s2_filtered;
    wn_ext        <= s2_ext;
    wn_row        <= s2_row;
    wn_start_a    <= start_a;
    wn_start_b    <= start_b;
  end

  // ----------------------------------------------------------------
  // Stage 4: lane coefficients
  // ----------------------------------------------------------------

  // Planar lane taps weigh T[x], L[N], L[y] and T[N]. Modes 2, 34 and 66
  // have phase 0, so a smoothed reference is made by the taps (1, 2, 1) / 4
  // on the unfiltered window, except at reference index 2N.
  localparam logic [31:0] SMOOTH_TAPS = {8'd0, 8'd16, 8'd32, 8'd16};

  logic [7:0]  size_n;
  logic [31:0] lane_taps [LANES];

  always_comb begin
    size_n = 8'd4 << s3_size;
    for (int l = 0; l < LANES; l++) begin
      logic [7:0] x;
      logic [7:0] y;
      if (s3_size == 2'd0) begin
        x = 8'(l % 4);
        y = 8'(s3_row) + 8'(l / 4);
      end else begin
        x = 8'(s3_x0) + 8'(l);
        y = 8'(s3_row);
      end
      if (s3_planar)
        lane_taps[l] = {x + 8'd1, size_n - 8'd1 - x, y + 8'd1, size_n - 8'd1 - y};
      else if (s3_filtered && (s3_base_a + 8'(l + 1)) != s3_limit)
        lane_taps[l] = SMOOTH_TAPS;
      else if (s3_size == 2'd0 && l >= 4)
        lane_taps[l] = s3_taps_b;
      else
        lane_taps[l] = s3_taps_a;
    end
  end

  // Window elements past reference index 2N repeat the last reference,
  // and a smoothed centre at index 2N is taken unsmoothed. The flags are
  // used in the second window stage.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      lane_coef[32*l +: 32] <= lane_taps[l];
    for (int m = 0; m < 11; m++)
      wn_clamp_a[m] <= !s3_planar && (s3_base_a + 8'(m)) > s3_limit;
    for (int m = 0; m < 7; m++)
      wn_clamp_b[m] <= !s3_planar && (s3_base_b + 8'(m)) > s3_limit;
  end

endmodule
