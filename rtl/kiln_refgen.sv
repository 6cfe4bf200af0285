// ----------------------------------------------------------------
// kiln_refgen.sv  Reference gather, register and window selection
// ----------------------------------------------------------------

module kiln_refgen
  import kiln_pkg::SRC_READ_LATENCY;
#(
  parameter int MULTIPLIERS = kiln_pkg::MULTIPLIERS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Gather command from kiln_sched
  input  logic                      gs_valid,
  output logic                      gs_busy,
  input  logic [1:0]                gs_half,
  input  logic                      gs_buf,
  input  logic [3:0]                gs_x4,
  input  logic [3:0]                gs_y4,
  input  logic [1:0]                gs_size,
  output logic                      gd_valid,
  output logic [1:0]                gd_half,

  // Port A's request of the next cycle, from kiln_satd
  input  logic                      ra_ahead_en,
  input  logic                      ra_ahead_buf,
  input  logic                      ra_ahead_odd,

  // Source read port B
  output logic                      rb_req,
  output logic                      rb_buf,
  output logic                      rb_odd,
  output logic [7:0]                rb_addr,
  input  logic [79:0]               rb_data,
  input  logic [39:0]               rb_column,

  // Neighbor read port
  output logic                      nb_rd_en,
  output logic                      nb_rd_sel,
  output logic [6:0]                nb_rd_addr,
  input  logic [63:0]               nb_rd_data,

  // Boundary load into kiln_mip
  input  logic                      bl_valid,
  input  logic [1:0]                bl_slot,
  input  logic                      bl_half,
  input  logic [1:0]                bl_size,
  output logic                      bl_done,
  output logic                      bd_we,
  output logic                      bd_half,
  output logic                      bd_side,
  output logic [1:0]                bd_group,
  output logic [1:0]                bd_size,
  output logic [79:0]               bd_data,

  // Projection fill from kiln_coef
  input  logic                      fl_valid,
  input  logic                      fl_half,
  input  logic                      fl_transposed,
  input  logic [1:0]                fl_size,
  input  logic [3:0]                fl_pair,
  input  logic [10:0]               fl_index0,
  input  logic [10:0]               fl_index1,

  // Window description from kiln_coef
  input  logic                      wn_planar,
  input  logic [1:0]                wn_size,
  input  logic                      wn_half,
  input  logic                      wn_transposed,
  input  logic                      wn_filtered,
  input  logic                      wn_ext,
  input  logic [4:0]                wn_row,
  input  logic [6:0]                wn_start_a,
  input  logic [4:0]                wn_start_b,
  input  logic [10:0]               wn_clamp_a,
  input  logic [6:0]                wn_clamp_b,

  // Lane samples, lane L tap t in bits [11(4L+t)+10:11(4L+t)]
  output logic [11*MULTIPLIERS-1:0] lane_sample,

  // DC value of each half
  output logic [19:0]               dc_value
);

  localparam int LANES = MULTIPLIERS / 4;

  // Chain index k of a half: 63 - y for the left sample y, 64 for the
  // corner and 65 + x for the top sample x.
  localparam int CHAIN = 129;

  wire  [9:0] top_ref    [2][64];
  wire  [9:0] left_ref   [2][64];
  wire  [9:0] corner_ref [2];
  logic [9:0] chain      [2][CHAIN];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 64; k++) begin
        chain[h][k]      = left_ref[h][63 - k];
        chain[h][65 + k] = top_ref[h][k];
      end
      chain[h][64] = corner_ref[h];
    end
  end

  // ----------------------------------------------------------------
  // Gather requests
  // ----------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    GATHER,
    WAIT,
    FINAL
  } gather_state_t;

  localparam logic [1:0] KIND_TOP_SRC  = 2'd0;
  localparam logic [1:0] KIND_TOP_NBR  = 2'd1;
  localparam logic [1:0] KIND_LEFT_SRC = 2'd2;
  localparam logic [1:0] KIND_LEFT_NBR = 2'd3;

  gather_state_t state;
  logic [1:0]    g_half;
  logic          g_buf;
  logic [5:0]    g_bx;
  logic [5:0]    g_by;
  logic [1:0]    g_size;
  logic [6:0]    size_n;
  logic          top_nbr;
  logic          left_nbr;
  logic          left_packed;
  logic [2:0]    left_group;
  logic [2:0]    top_last;

  assign size_n   = 7'd4 << g_size;
  assign top_nbr  = g_by == 6'd0;
  assign left_nbr = g_bx == 6'd0;

  // Side counts. The source top row is kept as two lists, even groups and
  // odd groups, so that its next word can go to whichever macro port A
  // leaves free. Neighbor words and left words are taken in order.
  logic [3:0] even_group;
  logic [3:0] odd_group;
  logic       even_done;
  logic       odd_done;
  logic [6:0] top_count;
  logic       top_done;
  logic [6:0] left_count;
  logic       left_done;

  // Port A's macro in the cycle of the request, from kiln_satd's
  // registered request of the next cycle
  logic busy_even;
  logic busy_odd;

  assign busy_even = ra_ahead_en && ra_ahead_buf == g_buf && !ra_ahead_odd;
  assign busy_odd  = ra_ahead_en && ra_ahead_buf == g_buf && ra_ahead_odd;

  // Word choice for the next cycle: a top word before a left word, the
  // longer top list first (odd on a tie). Left words wait for the last top
  // neighbor word, because neighbor and single-row words of both sides
  // share the holding registers of the return path.
  logic       even_ok;
  logic       odd_ok;
  logic       top_nbr_ok;
  logic       left_ok;
  logic       odd_first_pick;
  logic       take_even;
  logic       take_odd;
  logic       take_top_nbr;
  logic       take_left;
  logic       take_any;
  logic       even_end;
  logic       odd_end;
  logic       top_end_word;
  logic       left_end;
  logic       pick_last;
  logic [2:0] even_left;
  logic [2:0] odd_left;
  logic [6:0] left_row;
  logic [6:0] packed_row;

  assign even_left = 3'(({1'b0, top_last} - even_group) >> 1);
  assign odd_left  = 3'(({1'b0, top_last} - odd_group) >> 1);

  assign even_ok        = !even_done && !busy_even;
  assign odd_ok         = !odd_done && !busy_odd;
  assign top_nbr_ok     = !top_done && top_nbr;
  assign left_ok        = !left_done && (top_done || !top_nbr)
                       && (left_nbr || left_packed || !(left_group[0] ? busy_odd : busy_even));
  assign odd_first_pick = odd_ok && (!even_ok || odd_left >= even_left);

  assign take_odd     = odd_first_pick;
  assign take_even    = even_ok && !odd_first_pick;
  assign take_top_nbr = !even_ok && !odd_ok && top_nbr_ok;
  assign take_left    = !even_ok && !odd_ok && !top_nbr_ok && left_ok;
  assign take_any     = take_even || take_odd || take_top_nbr || take_left;

  assign left_row   = 7'(g_by) + left_count;
  assign packed_row = 7'(g_by) + {left_count[4:0], 2'b11};

  assign even_end     = even_group + 4'd2 > {1'b0, top_last};
  assign odd_end      = odd_group + 4'd2 > {1'b0, top_last};
  assign top_end_word = top_count == 7'(size_n >> 1);

  always_comb begin
    if (left_nbr)
      left_end = left_count == 7'(size_n >> 1);
    else if (left_packed)
      left_end = left_count == 7'(size_n >> 1) - 7'd1;
    else
      left_end = left_count == 7'(size_n + size_n - 7'd1);
  end

  assign pick_last = take_any
                  && (even_done || (take_even && even_end))
                  && (odd_done || (take_odd && odd_end))
                  && (top_done || (take_top_nbr && top_end_word))
                  && (left_done || (take_left && left_end));

  // Source column group left of the block, last top group, packed left
  // column (bx of 16, 32 or 48) and the first word of each top list, set
  // with the command to keep them off the request path. Only a 4x4 block
  // at x4 = 15 has no even group.
  always_ff @(posedge clk) begin
    logic [7:0] top_end;
    logic [2:0] top_first;
    logic [3:0] even_first;
    logic [3:0] odd_first;
    logic [2:0] last_group;
    top_end    = {2'b00, gs_x4, 2'b00} + (8'd8 << gs_size) - 8'd1;
    top_first  = gs_x4 == 4'd0 ? 3'd0 : 3'((gs_x4 - 4'd1) >> 1);
    last_group = top_end >= 8'd64 ? 3'd7 : 3'(top_end >> 3);
    even_first = {1'b0, top_first} + {3'd0, top_first[0]};
    odd_first  = {1'b0, top_first | 3'd1};
    if (state == IDLE && gs_valid) begin
      left_group  <= 3'((gs_x4 - 4'd1) >> 1);
      top_last    <= last_group;
      left_packed <= gs_x4[1:0] == 2'd0 && gs_x4 != 4'd0;
      even_group  <= even_first;
      odd_group   <= odd_first;
    end else if (state == GATHER) begin
      if (take_even)
        even_group <= even_group + 4'd2;
      if (take_odd)
        odd_group <= odd_group + 4'd2;
    end
  end

  // Request register, presented to the memories and never refused
  logic       req_valid;
  logic       req_nbr;
  logic       req_sel;
  logic [6:0] req_nbr_addr;
  logic       req_odd;
  logic [7:0] req_src_addr;
  logic [1:0] req_kind;
  logic [5:0] req_index;
  logic       req_last;
  logic       req_column;
  logic       req_beyond;

  assign rb_req     = req_valid && !req_nbr;
  assign rb_buf     = g_buf;
  assign rb_odd     = req_odd;
  assign rb_addr    = req_src_addr;
  assign nb_rd_en   = req_valid && req_nbr;
  assign nb_rd_sel  = req_sel;
  assign nb_rd_addr = req_nbr_addr;

  // Fields of the chosen word
  logic       next_nbr;
  logic       next_sel;
  logic [6:0] next_nbr_addr;
  logic       next_odd;
  logic [7:0] next_src_addr;
  logic [1:0] next_kind;
  logic [5:0] next_index;
  logic       next_column;
  logic       next_beyond;

  always_comb begin
    logic [3:0] group;
    group         = take_odd ? odd_group : even_group;
    next_nbr      = 1'b0;
    next_sel      = 1'b0;
    next_nbr_addr = 7'd0;
    next_odd      = 1'b0;
    next_src_addr = 8'd0;
    next_kind     = KIND_TOP_SRC;
    next_index    = 6'(left_count);
    next_column   = 1'b0;
    next_beyond   = 1'b0;
    if (take_even || take_odd) begin
      next_odd      = take_odd;
      next_src_addr = {g_by - 6'd1, group[2:1]};
      next_index    = {3'd0, group[2:0]};
    end else if (take_top_nbr) begin
      next_nbr      = 1'b1;
      next_nbr_addr = {g_buf, 6'(g_bx >> 2) + 6'(top_count)};
      next_kind     = KIND_TOP_NBR;
      next_index    = 6'(top_count);
    end else if (left_nbr) begin
      next_nbr      = 1'b1;
      next_sel      = 1'b1;
      next_nbr_addr = {g_buf, 6'(g_by >> 2) + 6'(left_count)};
      next_kind     = KIND_LEFT_NBR;
    end else if (left_packed) begin
      // Either macro holds the packed column; the odd one when both are free
      next_odd      = !busy_odd;
      next_src_addr = {packed_row >= 7'd63 ? 6'd63 : packed_row[5:0], left_group[2:1]};
      next_kind     = KIND_LEFT_SRC;
      next_column   = 1'b1;
      next_beyond   = packed_row > 7'd63;
    end else begin
      next_odd      = left_group[0];
      next_src_addr = {left_row >= 7'd63 ? 6'd63 : left_row[5:0], left_group[2:1]};
      next_kind     = KIND_LEFT_SRC;
    end
  end

  // Return pipeline; both memories have the same read latency
  localparam int RETURN_DELAY = SRC_READ_LATENCY;

  logic       tag_valid [1:RETURN_DELAY];
  logic [1:0] tag_kind  [1:RETURN_DELAY];
  logic [5:0] tag_index [1:RETURN_DELAY];
  logic       tag_last  [1:RETURN_DELAY];
  logic       tag_nbr   [1:RETURN_DELAY];
  logic       tag_column [1:RETURN_DELAY];
  logic       tag_beyond [1:RETURN_DELAY];

  logic        ret_valid;
  logic [1:0]  ret_kind;
  logic [5:0]  ret_index;
  logic        ret_last;
  logic [79:0] ret_data;

  logic [1:0] final_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      req_valid  <= 1'b0;
      final_wait <= 2'd0;
      even_done  <= 1'b1;
      odd_done   <= 1'b1;
      top_done   <= 1'b1;
      left_done  <= 1'b1;
      top_count  <= 7'd0;
      left_count <= 7'd0;
    end else begin
      case (state)
        IDLE: begin
          if (gs_valid) begin
            state      <= GATHER;
            top_count  <= 7'd0;
            left_count <= 7'd0;
            top_done   <= gs_y4 != 4'd0;
            left_done  <= 1'b0;
            even_done  <= gs_y4 == 4'd0 || gs_x4 == 4'd15;
            odd_done   <= gs_y4 == 4'd0;
          end
        end
        GATHER: begin
          req_valid <= take_any;
          if (pick_last)
            state <= WAIT;
          if (take_even)
            even_done <= even_end;
          if (take_odd)
            odd_done <= odd_end;
          if (take_top_nbr) begin
            top_count <= top_count + 7'd1;
            top_done  <= top_end_word;
          end
          if (take_left) begin
            left_count <= left_count + 7'd1;
            left_done  <= left_end;
          end
        end
        WAIT: begin
          req_valid <= 1'b0;
          if (ret_valid && ret_last) begin
            state      <= FINAL;
            final_wait <= 2'd3;
          end
        end
        default: begin
          if (final_wait == 2'd0)
            state <= IDLE;
          else
            final_wait <= final_wait - 2'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && gs_valid) begin
      g_half <= gs_half;
      g_buf  <= gs_buf;
      g_bx   <= {gs_x4, 2'b00};
      g_by   <= {gs_y4, 2'b00};
      g_size <= gs_size;
    end
  end

  // The word fields run free, because they count only with req_valid
  always_ff @(posedge clk) begin
    req_nbr      <= next_nbr;
    req_sel      <= next_sel;
    req_nbr_addr <= next_nbr_addr;
    req_odd      <= next_odd;
    req_src_addr <= next_src_addr;
    req_kind     <= next_kind;
    req_index    <= next_index;
    req_last     <= pick_last;
    req_column   <= next_column;
    req_beyond   <= next_beyond;
  end

  assign gs_busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= RETURN_DELAY; s++)
        tag_valid[s] <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      tag_valid[1] <= req_valid;
      for (int s = 2; s <= RETURN_DELAY; s++)
        tag_valid[s] <= tag_valid[s-1];
      ret_valid <= tag_valid[RETURN_DELAY];
    end
  end

  always_ff @(posedge clk) begin
    tag_kind[1]  <= req_kind;
    tag_index[1] <= req_index;
    tag_last[1]  <= req_last;
    tag_nbr[1]    <= req_nbr;
    tag_column[1] <= req_column;
    tag_beyond[1] <= req_beyond;
    for (int s = 2; s <= RETURN_DELAY; s++) begin
      tag_kind[s]   <= tag_kind[s-1];
      tag_index[s]  <= tag_index[s-1];
      tag_last[s]   <= tag_last[s-1];
      tag_nbr[s]    <= tag_nbr[s-1];
      tag_column[s] <= tag_column[s-1];
      tag_beyond[s] <= tag_beyond[s-1];
    end
    ret_kind  <= tag_kind[RETURN_DELAY];
    ret_index <= tag_index[RETURN_DELAY];
    ret_last  <= tag_last[RETURN_DELAY];
    if (tag_nbr[RETURN_DELAY])
      ret_data <= {16'd0, nb_rd_data};
    else if (tag_column[RETURN_DELAY] && tag_beyond[RETURN_DELAY])
      ret_data <= {40'd0, {4{rb_column[39:30]}}};
    else if (tag_column[RETURN_DELAY])
      ret_data <= {40'd0, rb_column};
    else
      ret_data <= rb_data;
  end

  // ----------------------------------------------------------------
  // Reference register writes
  // ----------------------------------------------------------------

  // Every write is a group of four samples at x or y = 4g to 4g + 3, one
  // clock gate per group. Neighbor words hold four samples in 16-bit
  // slots and start one sample before a group, so group g of a side is
  // completed by word g + 1. Source columns arrive one row at a time and
  // are collected into groups, except a packed column, whose words hold
  // a group each. Rows past the tile repeat row 63.
  logic [9:0]  slot [4];
  logic [9:0]  word_sample [8];
  logic [9:0]  previous_slot [1:3];
  logic [9:0]  column_sample;
  logic [9:0]  column_stage [3];
  logic [9:0]  neighbor_group [4];
  logic [9:0]  top_bus [2][4];
  logic [9:0]  left_bus [4];
  logic [9:0]  top_data [16][4];
  logic [15:0] top_we;
  logic [15:0] left_we;
  logic        corner_we;
  logic [9:0]  corner_data;

  always_comb begin
    for (int s = 0; s < 4; s++)
      slot[s] = ret_data[16*s +: 10];
    for (int s = 0; s < 8; s++)
      word_sample[s] = ret_data[10*s +: 10];
    column_sample = g_bx[2] ? word_sample[3] : word_sample[7];

    neighbor_group[0] = previous_slot[1];
    neighbor_group[1] = previous_slot[2];
    neighbor_group[2] = previous_slot[3];
    neighbor_group[3] = slot[0];

    for (int s = 0; s < 4; s++) begin
      if (ret_kind == KIND_TOP_NBR) begin
        top_bus[0][s] = neighbor_group[s];
        top_bus[1][s] = neighbor_group[s];
      end else begin
        top_bus[0][s] = g_bx[2] ? word_sample[4 + s] : word_sample[s];
        top_bus[1][s] = g_bx[2] ? word_sample[s] : word_sample[4 + s];
      end
      if (ret_kind == KIND_LEFT_NBR)
        left_bus[s] = neighbor_group[s];
      else if (left_packed)
        left_bus[s] = word_sample[s];
      else if (s == 3)
        left_bus[s] = column_sample;
      else
        left_bus[s] = column_stage[s];
    end

    // Top groups; past the tile edge (u of 64 and above) the last source
    // sample is repeated
    for (int g = 0; g < 16; g++) begin
      logic [3:0] u_pair;
      logic       beyond;
      u_pair    = 4'((5'(g) + 5'(g_bx[5:2])) >> 1);
      beyond    = u_pair[3] && ret_kind == KIND_TOP_SRC;
      top_we[g] = 1'b0;
      case (ret_kind)
        KIND_TOP_SRC:
          top_we[g] = u_pair == {1'b0, ret_index[2:0]} || (ret_index[2:0] == 3'd7 && u_pair[3]);
        KIND_TOP_NBR:
          top_we[g] = ret_index != 6'd0 && ret_index - 6'd1 == 6'(g);
        default: ;
      endcase
      for (int s = 0; s < 4; s++)
        top_data[g][s] = beyond ? word_sample[7] : top_bus[g % 2][s];
    end

    // Left groups
    for (int g = 0; g < 16; g++) begin
      left_we[g] = 1'b0;
      case (ret_kind)
        KIND_LEFT_SRC:
          left_we[g] = left_packed ? ret_index == 6'(g) : ret_index[1:0] == 2'd3 && ret_index[5:2] == 4'(g);
        KIND_LEFT_NBR:
          left_we[g] = ret_index != 6'd0 && ret_index - 6'd1 == 6'(g);
        default: ;
      endcase
    end

    // Corner
    corner_we   = 1'b0;
    corner_data = slot[0];
    case (ret_kind)
      KIND_TOP_SRC: begin
        corner_we   = !left_nbr && ret_index[2:0] == left_group;
        corner_data = column_sample;
      end
      KIND_TOP_NBR:
        corner_we = ret_index == 6'd0;
      KIND_LEFT_NBR:
        corner_we = ret_index == 6'd0 && !top_nbr;
      default: ;
    endcase
  end

  for (genvar h = 0; h < 2; h++) begin : g_store
    for (genvar g = 0; g < 16; g++) begin : g_group
      logic       top_clk;
      logic       left_clk;
      logic [9:0] top_sample  [4];
      logic [9:0] left_sample [4];

      kiln_clock_gate u_top_gate (
        .clk         (clk),
        .enable      (ret_valid && top_we[g] && g_half == 2'(h)),
        .test_enable (scan_en),
        .gated_clk   (top_clk)
      );

      kiln_clock_gate u_left_gate (
        .clk         (clk),
        .enable      (ret_valid && left_we[g] && g_half == 2'(h)),
        .test_enable (scan_en),
        .gated_clk   (left_clk)
      );

      always_ff @(posedge top_clk)
        top_sample <= top_data[g];

      always_ff @(posedge left_clk)
        left_sample <= left_bus;

      for (genvar s = 0; s < 4; s++) begin : g_sample
        assign top_ref[h][4*g + s]  = top_sample[s];
        assign left_ref[h][4*g + s] = left_sample[s];
      end
    end

    logic       corner_clk;
    logic [9:0] corner_sample;

    kiln_clock_gate u_corner_gate (
      .clk         (clk),
      .enable      (ret_valid && corner_we && g_half == 2'(h)),
      .test_enable (scan_en),
      .gated_clk   (corner_clk)
    );

    always_ff @(posedge corner_clk)
      corner_sample <= corner_data;

    assign corner_ref[h] = corner_sample;
  end

  // Matrix slots: refT and refL of a block up to 16x16, nothing else
  wire [9:0] slot_top  [2][16];
  wire [9:0] slot_left [2][16];

  for (genvar m = 0; m < 2; m++) begin : g_slot
    for (genvar g = 0; g < 4; g++) begin : g_group
      logic       top_clk;
      logic       left_clk;
      logic [9:0] top_sample  [4];
      logic [9:0] left_sample [4];

      kiln_clock_gate u_top_gate (
        .clk         (clk),
        .enable      (ret_valid && top_we[g] && g_half == 2'(2 + m)),
        .test_enable (scan_en),
        .gated_clk   (top_clk)
      );

      kiln_clock_gate u_left_gate (
        .clk         (clk),
        .enable      (ret_valid && left_we[g] && g_half == 2'(2 + m)),
        .test_enable (scan_en),
        .gated_clk   (left_clk)
      );

      always_ff @(posedge top_clk)
        top_sample <= top_data[g];

      always_ff @(posedge left_clk)
        left_sample <= left_bus;

      for (genvar s = 0; s < 4; s++) begin : g_sample
        assign slot_top[m][4*g + s]  = top_sample[s];
        assign slot_left[m][4*g + s] = left_sample[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid && (ret_kind == KIND_TOP_NBR || ret_kind == KIND_LEFT_NBR)) begin
      previous_slot[1] <= slot[1];
      previous_slot[2] <= slot[2];
      previous_slot[3] <= slot[3];
    end
    if (ret_valid && ret_kind == KIND_LEFT_SRC && !left_packed && ret_index[1:0] != 2'd3)
      column_stage[ret_index[1:0]] <= column_sample;
  end

  // ----------------------------------------------------------------
  // DC sum and planar corners
  // ----------------------------------------------------------------

  logic [2:0]  side_chunks;
  logic [3:0]  top_pair;
  logic [5:0]  single_group;
  logic        single_valid;
  logic [9:0]  single_bus [4];
  logic [9:0]  boundary_hold [4];
  logic        top_emit;
  logic        single_emit;
  logic        stream_we;
  logic [79:0] stream_data;
  logic [16:0] dc_sum;
  logic [16:0] dc_next;
  logic [9:0]  dc_q [2];
  logic [9:0]  top_n_q [2];
  logic [9:0]  left_n_q [2];

  // The DC sum takes the boundary in chunks of eight samples as the
  // gather writes them. A source word of the top row brings a whole chunk,
  // other writes bring four samples, so the even group waits in a holding
  // register. A 4x4 block sends its single group in the low half.
  always_comb begin
    side_chunks  = g_size[1] ? 3'(size_n >> 3) : 3'd1;
    top_pair     = 4'({1'b0, ret_index[2:0]} - {1'b0, g_bx[5:3]});
    if (ret_kind == KIND_LEFT_SRC && left_packed) begin
      single_group = ret_index;
      single_valid = 1'b1;
    end else if (ret_kind == KIND_LEFT_SRC) begin
      single_group = {2'b00, ret_index[5:2]};
      single_valid = ret_index[1:0] == 2'd3;
    end else begin
      single_group = ret_index - 6'd1;
      single_valid = ret_index != 6'd0;
    end
    for (int s = 0; s < 4; s++)
      single_bus[s] = ret_kind == KIND_LEFT_SRC ? left_bus[s] : neighbor_group[s];
    top_emit    = ret_kind == KIND_TOP_SRC && top_pair < 4'(side_chunks);
    single_emit = ret_kind != KIND_TOP_SRC && single_valid
               && (g_size == 2'd0 ? single_group == 6'd0
                                  : single_group < 6'({side_chunks, 1'b0}) && single_group[0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stream_we <= 1'b0;
    else
      stream_we <= ret_valid && (top_emit || single_emit);
  end

  always_ff @(posedge clk) begin
    if (ret_valid && ret_kind != KIND_TOP_SRC && single_valid && !single_group[0])
      boundary_hold <= single_bus;
    if (ret_valid && (top_emit || single_emit)) begin
      for (int s = 0; s < 4; s++) begin
        if (top_emit) begin
          stream_data[10*s +: 10]       <= top_bus[0][s];
          stream_data[10*(4 + s) +: 10] <= top_bus[1][s];
        end else begin
          stream_data[10*s +: 10]       <= g_size == 2'd0 ? single_bus[s] : boundary_hold[s];
          stream_data[10*(4 + s) +: 10] <= single_bus[s];
        end
      end
    end
  end

  // DC sum: half chunks, chunk, accumulation
  logic [11:0] half_sum [2];
  logic        half_sum_valid;
  logic [12:0] chunk_sum;
  logic        chunk_sum_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_sum_valid  <= 1'b0;
      chunk_sum_valid <= 1'b0;
    end else begin
      half_sum_valid  <= stream_we;
      chunk_sum_valid <= half_sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      logic [10:0] pair_low;
      logic [10:0] pair_high;
      pair_low    = 11'(stream_data[40*h +: 10]) + 11'(stream_data[40*h + 10 +: 10]);
      pair_high   = 11'(stream_data[40*h + 20 +: 10]) + 11'(stream_data[40*h + 30 +: 10]);
      half_sum[h] <= h == 1 && g_size == 2'd0 ? 12'd0 : 12'(pair_low) + 12'(pair_high);
    end
    chunk_sum <= 13'(half_sum[0]) + 13'(half_sum[1]);
  end

  assign dc_next = dc_sum + 17'(chunk_sum);

  always_ff @(posedge clk) begin
    if (state == IDLE)
      dc_sum <= 17'd0;
    else if (chunk_sum_valid)
      dc_sum <= dc_next;
  end

  // Smoothed T[N] and L[N] for N of 8 and above
  function automatic logic [9:0] smooth(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
    return 10'(({2'b00, a} + {1'b0, b, 1'b0} + {2'b00, c} + 12'd2) >> 2);
  endfunction

  // Corner samples: pick after the last write, add the outer pair, then
  // finish (a + 2b + c + 2) >> 2 as (((a + c) >> 1) + b + 1) >> 1.
  logic [9:0]  corner_pick_top  [3];
  logic [9:0]  corner_pick_left [3];
  logic [9:0]  corner_outer_top;
  logic [9:0]  corner_outer_left;
  logic [9:0]  corner_top;
  logic [9:0]  corner_left;
  logic [9:0]  dc_result;

  always_ff @(posedge clk) begin
    if (state == FINAL && final_wait == 2'd3) begin
      for (int m = 0; m < 3; m++) begin
        case (g_size)
          2'd0: begin
            corner_pick_top[m]  <= chain[g_half[0]][68 + m];
            corner_pick_left[m] <= chain[g_half[0]][60 - m];
          end
          2'd1: begin
            corner_pick_top[m]  <= chain[g_half[0]][72 + m];
            corner_pick_left[m] <= chain[g_half[0]][56 - m];
          end
          2'd2: begin
            corner_pick_top[m]  <= chain[g_half[0]][80 + m];
            corner_pick_left[m] <= chain[g_half[0]][48 - m];
          end
          default: begin
            corner_pick_top[m]  <= chain[g_half[0]][96 + m];
            corner_pick_left[m] <= chain[g_half[0]][32 - m];
          end
        endcase
      end
    end
    corner_outer_top  <= 10'((11'(corner_pick_top[0]) + 11'(corner_pick_top[2])) >> 1);
    corner_outer_left <= 10'((11'(corner_pick_left[0]) + 11'(corner_pick_left[2])) >> 1);
  end

  always_comb begin
    if (g_size == 2'd0) begin
      corner_top  = corner_pick_top[1];
      corner_left = corner_pick_left[1];
    end else begin
      corner_top  = 10'((11'(corner_outer_top) + 11'(corner_pick_top[1]) + 11'd1) >> 1);
      corner_left = 10'((11'(corner_outer_left) + 11'(corner_pick_left[1]) + 11'd1) >> 1);
    end
    dc_result = 10'((dc_sum + 17'(size_n)) >> (3 + g_size));
  end

  always_ff @(posedge clk) begin
    // A block in a matrix slot keeps no DC value or corners
    if (state == FINAL && final_wait == 2'd0 && !g_half[1]) begin
      dc_q[g_half[0]]     <= dc_result;
      top_n_q[g_half[0]]  <= corner_top;
      left_n_q[g_half[0]] <= corner_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      gd_valid <= 1'b0;
    else
      gd_valid <= state == FINAL && final_wait == 2'd0;
  end

  assign gd_half  = g_half;
  assign dc_value = {dc_q[1], dc_q[0]};

  // ----------------------------------------------------------------
  // Boundary load into kiln_mip
  // ----------------------------------------------------------------

  // kiln_sched starts a load when a kiln_mip half is free, which may be
  // long after the gather. The unfiltered refT goes first, then refL, one
  // chunk of eight samples per cycle: one chunk a side up to 8x8, two for
  // 16x16 and four for 32x32. A 4x4 side uses the low four samples.
  logic       load_active;
  logic [1:0] load_slot;
  logic       load_half;
  logic [1:0] load_size;
  logic       load_side;
  logic [1:0] load_chunk;
  logic [1:0] load_last_chunk;
  logic       load_end;

  assign load_last_chunk = load_size == 2'd3 ? 2'd3 : {1'b0, load_size == 2'd2};
  assign load_end        = load_active && load_side && load_chunk == load_last_chunk;

  // bl_done leads the last write by a cycle. The first product word then
  // comes two cycles after that write at the earliest and reads the input
  // vector four cycles after its issue, later than the three cycles a
  // write takes to reach it.
  assign bl_done = load_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_side   <= 1'b0;
      load_chunk  <= 2'd0;
      bd_we       <= 1'b0;
    end else begin
      if (bl_valid) begin
        load_active <= 1'b1;
        load_side   <= 1'b0;
        load_chunk  <= 2'd0;
      end else if (load_active && load_chunk == load_last_chunk) begin
        load_active <= !load_side;
        load_side   <= 1'b1;
        load_chunk  <= 2'd0;
      end else if (load_active) begin
        load_chunk <= load_chunk + 2'd1;
      end
      bd_we <= load_active;
    end
  end

  always_ff @(posedge clk) begin
    if (bl_valid) begin
      load_slot <= bl_slot;
      load_half <= bl_half;
      load_size <= bl_size;
    end
    if (load_active) begin
      bd_half  <= load_half;
      bd_side  <= load_side;
      bd_group <= load_chunk;
      bd_size  <= load_size;
      for (int s = 0; s < 8; s++) begin
        if (load_slot[1] && load_side)
          bd_data[10*s +: 10] <= slot_left[load_slot[0]][8*load_chunk[0] + s];
        else if (load_slot[1])
          bd_data[10*s +: 10] <= slot_top[load_slot[0]][8*load_chunk[0] + s];
        else if (load_side)
          bd_data[10*s +: 10] <= left_ref[load_slot[0]][8*load_chunk + s];
        else
          bd_data[10*s +: 10] <= top_ref[load_slot[0]][8*load_chunk + s];
      end
    end
  end

  // ----------------------------------------------------------------
  // Projected references
  // ----------------------------------------------------------------

  // Entry n - 1 holds ref[-n] of the running mode. One buffer is enough:
  // a beat's window reads it in the cycle after its fill, so the first
  // fill of the next mode lands on the clock edge that ends the last read.
  wire  [9:0] projection [32];
  logic [9:0] side_sample [64];
  logic [9:0] side_end;
  logic [6:0] side_limit;
  logic [9:0] fill_sample [2];

  // Offset 0 is the corner, offset n the side sample n - 1. An index past
  // N takes side sample N - 1; the compare runs beside the select.
  always_comb begin
    side_sample[0] = corner_ref[fl_half];
    for (int n = 1; n < 64; n++)
      side_sample[n] = n < 33 ? (fl_transposed ? top_ref[fl_half][n - 1] : left_ref[fl_half][n - 1]) : 10'd0;
    side_limit = 7'd4 << fl_size;
    case (fl_size)
      2'd0:    side_end = side_sample[4];
      2'd1:    side_end = side_sample[8];
      2'd2:    side_end = side_sample[16];
      default: side_end = side_sample[32];
    endcase
    fill_sample[0] = fl_index0 > 11'(side_limit) ? side_end : side_sample[fl_index0[5:0]];
    fill_sample[1] = fl_index1 > 11'(side_limit) ? side_end : side_sample[fl_index1[5:0]];
  end

  for (genvar p = 0; p < 16; p++) begin : g_projection
    logic       pair_clk;
    logic [9:0] pair [2];

    kiln_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (fl_valid && fl_pair == 4'(p)),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk)
      pair <= fill_sample;

    assign projection[2*p]     = pair[0];
    assign projection[2*p + 1] = pair[1];
  end

  // ----------------------------------------------------------------
  // Window stage 1
  // ----------------------------------------------------------------

  // Source j of the extraction is chain index j - 2. Negative references of
  // a projected mode replace the chain samples that the linear layout
  // would give.
  localparam int SOURCE = CHAIN + 9;

  logic [9:0] near [CHAIN];
  logic [9:0] source [SOURCE];

  always_comb begin
    for (int k = 0; k < CHAIN; k++)
      near[k] = chain[wn_half][k];
    for (int j = 0; j < SOURCE; j++) begin
      if (j < 2 || j >= CHAIN + 2)
        source[j] = 10'd0;
      else
        source[j] = near[j - 2];
    end
    if (wn_ext) begin
      for (int n = 0; n < 32; n++) begin
        if (wn_transposed)
          source[65 + n + 2] = projection[n];
        else
          source[63 - n + 2] = projection[n];
      end
    end
  end

  // Coarse shift by multiples of 8 in log stages, 18 samples kept
  logic [9:0] shift_64 [74];
  logic [9:0] shift_32 [42];
  logic [9:0] shift_16 [26];
  logic [9:0] coarse [18];

  always_comb begin
    for (int i = 0; i < 74; i++)
      shift_64[i] = wn_start_a[6] ? source[i + 64] : source[i];
    for (int i = 0; i < 42; i++)
      shift_32[i] = wn_start_a[5] ? shift_64[i + 32] : shift_64[i];
    for (int i = 0; i < 26; i++)
      shift_16[i] = wn_start_a[4] ? shift_32[i + 16] : shift_32[i];
    for (int i = 0; i < 18; i++)
      coarse[i] = wn_start_a[3] ? shift_16[i + 8] : shift_16[i];
  end

  // Window B: chain 52 to 75, 4x4 blocks only
  logic [9:0] small_16 [22];
  logic [9:0] small_8 [14];
  logic [9:0] small_4 [10];
  logic [9:0] small_2 [8];
  logic [9:0] small_window [7];

  always_comb begin
    for (int i = 0; i < 22; i++)
      small_16[i] = wn_start_b[4] ? source[54 + i + 16] : source[54 + i];
    for (int i = 0; i < 14; i++)
      small_8[i] = wn_start_b[3] ? small_16[i + 8] : small_16[i];
    for (int i = 0; i < 10; i++)
      small_4[i] = wn_start_b[2] ? small_8[i + 4] : small_8[i];
    for (int i = 0; i < 8; i++)
      small_2[i] = wn_start_b[1] ? small_4[i + 2] : small_4[i];
    for (int i = 0; i < 7; i++)
      small_window[i] = wn_start_b[0] ? small_2[i + 1] : small_2[i];
  end

  // Left samples L[y+1], L[y], L[y-1] of the planar row, from chain
  // index 62 - y + m
  logic [9:0] row_16 [18];
  logic [9:0] row_8 [10];
  logic [9:0] row_4 [6];
  logic [9:0] row_2 [4];
  logic [9:0] row_1 [3];
  logic [9:0] row_left [3];
  logic [9:0] end_sample;

  always_comb begin
    for (int i = 0; i < 18; i++)
      row_16[i] = wn_row[4] ? near[64 - i - 16] : near[64 - i];
    for (int i = 0; i < 10; i++)
      row_8[i] = wn_row[3] ? row_16[i + 8] : row_16[i];
    for (int i = 0; i < 6; i++)
      row_4[i] = wn_row[2] ? row_8[i + 4] : row_8[i];
    for (int i = 0; i < 4; i++)
      row_2[i] = wn_row[1] ? row_4[i + 2] : row_4[i];
    for (int i = 0; i < 3; i++)
      row_1[i] = wn_row[0] ? row_2[i + 1] : row_2[i];
    for (int m = 0; m < 3; m++)
      row_left[m] = row_1[2 - m];

    case ({wn_transposed, wn_size})
      3'b000:  end_sample = near[72];
      3'b001:  end_sample = near[80];
      3'b010:  end_sample = near[96];
      3'b011:  end_sample = near[128];
      3'b100:  end_sample = near[56];
      3'b101:  end_sample = near[48];
      3'b110:  end_sample = near[32];
      default: end_sample = near[0];
    endcase
  end

  logic [9:0] w1_coarse [18];
  logic [9:0] w1_small [7];
  logic [9:0] w1_row_left [3];
  logic [9:0] w1_end;
  logic [2:0] w1_fine;
  logic       w1_planar;
  logic       w1_small_block;
  logic       w1_half;
  logic       w1_transposed;
  logic       w1_filtered;

  // Free running: the lanes use the stage only in the cycle after a window
  always_ff @(posedge clk) begin
    w1_coarse      <= coarse;
    w1_small       <= small_window;
    w1_row_left    <= row_left;
    w1_end         <= end_sample;
    w1_fine        <= wn_start_a[2:0];
    w1_planar      <= wn_planar;
    w1_small_block <= wn_size == 2'd0;
    w1_half        <= wn_half;
    w1_transposed  <= wn_transposed;
    w1_filtered    <= wn_filtered;
  end

  // ----------------------------------------------------------------
  // Window stage 2
  // ----------------------------------------------------------------

  logic [9:0] fine_4 [15];
  logic [9:0] fine_2 [13];
  logic [9:0] fine [11];
  logic [9:0] window_a [11];
  logic [9:0] window_b [7];
  logic [9:0] planar_top [LANES];
  logic [9:0] row_sample_a;
  logic [9:0] row_sample_b;
  logic [9:0] tap [LANES][4];

  always_comb begin
    for (int i = 0; i < 15; i++)
      fine_4[i] = w1_fine[2] ? w1_coarse[i + 4] : w1_coarse[i];
    for (int i = 0; i < 13; i++)
      fine_2[i] = w1_fine[1] ? fine_4[i + 2] : fine_4[i];
    for (int m = 0; m < 11; m++)
      fine[m] = w1_fine[0] ? fine_2[m + 1] : fine_2[m];

    for (int m = 0; m < 11; m++) begin
      window_a[m] = w1_transposed ? fine[10 - m] : fine[m];
      if (wn_clamp_a[m])
        window_a[m] = w1_end;
    end
    for (int m = 0; m < 7; m++) begin
      window_b[m] = w1_transposed ? w1_small[6 - m] : w1_small[m];
      if (wn_clamp_b[m])
        window_b[m] = w1_end;
    end

    // Planar takes T[x] from the first stage, since its window always
    // starts two samples into the coarse window.
    for (int l = 0; l < LANES; l++) begin
      if (w1_filtered)
        planar_top[l] = smooth(w1_coarse[l+2], w1_coarse[l+3], w1_coarse[l+4]);
      else
        planar_top[l] = w1_coarse[l+3];
    end

    if (w1_small_block) begin
      row_sample_a = w1_row_left[1];
      row_sample_b = w1_row_left[0];
    end else begin
      row_sample_a = smooth(w1_row_left[2], w1_row_left[1], w1_row_left[0]);
      row_sample_b = row_sample_a;
    end

    for (int l = 0; l < LANES; l++) begin
      if (w1_planar) begin
        tap[l][0] = w1_small_block ? planar_top[l % 4] : planar_top[l];
        tap[l][1] = left_n_q[w1_half];
        tap[l][2] = w1_small_block && l >= 4 ? row_sample_b : row_sample_a;
        tap[l][3] = top_n_q[w1_half];
      end else if (w1_small_block && l >= 4) begin
        for (int t = 0; t < 4; t++)
          tap[l][t] = window_b[l - 4 + t];
      end else begin
        tap[l][0] = window_a[l];
        tap[l][1] = window_a[l + 1];
        tap[l][2] = window_a[l + 2];
        tap[l][3] = window_a[l + 3];
      end
    end

    for (int l = 0; l < LANES; l++)
      for (int t = 0; t < 4; t++)
        lane_sample[11*(4*l + t) +: 11] = {1'b0, tap[l][t]};
  end

endmodule
