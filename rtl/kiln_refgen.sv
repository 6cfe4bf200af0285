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

  // Gather command from kiln_sched
  input  logic                      gs_valid,
  output logic                      gs_busy,
  input  logic                      gs_half,
  input  logic                      gs_buf,
  input  logic [3:0]                gs_x4,
  input  logic [3:0]                gs_y4,
  input  logic [1:0]                gs_size,
  output logic                      gd_valid,
  output logic                      gd_half,

  // Source read port B
  output logic                      rb_req,
  output logic                      rb_buf,
  output logic                      rb_odd,
  output logic [7:0]                rb_addr,
  input  logic                      rb_gnt,
  input  logic [79:0]               rb_data,

  // Neighbor read port
  output logic                      nb_rd_en,
  output logic                      nb_rd_sel,
  output logic [6:0]                nb_rd_addr,
  input  logic [63:0]               nb_rd_data,

  // Boundary load into kiln_mip
  output logic                      bd_we,
  output logic                      bd_half,
  output logic                      bd_side,
  output logic [1:0]                bd_group,
  output logic [1:0]                bd_size,
  output logic [79:0]               bd_data,

  // Projection fill from kiln_coef
  input  logic                      fl_valid,
  input  logic                      fl_buf,
  input  logic                      fl_half,
  input  logic                      fl_transposed,
  input  logic [1:0]                fl_size,
  input  logic [4:0]                fl_entry,
  input  logic [10:0]               fl_index0,
  input  logic [10:0]               fl_index1,

  // Window description from kiln_coef
  input  logic                      wn_valid,
  input  logic                      wn_planar,
  input  logic [1:0]                wn_size,
  input  logic                      wn_half,
  input  logic                      wn_transposed,
  input  logic                      wn_filtered,
  input  logic                      wn_ext,
  input  logic                      wn_ext_buf,
  input  logic [4:0]                wn_row,
  input  logic [6:0]                wn_start_a,
  input  logic [4:0]                wn_start_b,
  input  logic [10:0]               wn_clamp_a,
  input  logic [6:0]                wn_clamp_b,
  input  logic [7:0]                wn_raw_a,

  // Lane samples, lane L tap t in bits [11(4L+t)+10:11(4L+t)]
  output logic [11*MULTIPLIERS-1:0] lane_sample,

  // DC value of each half
  output logic [19:0]               dc_value
);

  localparam int LANES = MULTIPLIERS / 4;

  // Chain index k of a half: 63 - y for the left sample y, 64 for the
  // corner and 65 + x for the top sample x.
  localparam int CHAIN = 129;

  logic [9:0] chain [2][CHAIN];

  // ----------------------------------------------------------------
  // Gather requests
  // ----------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    TOP,
    LEFT,
    WAIT,
    POST,
    FINAL
  } gather_state_t;

  localparam logic [1:0] KIND_TOP_SRC  = 2'd0;
  localparam logic [1:0] KIND_TOP_NBR  = 2'd1;
  localparam logic [1:0] KIND_LEFT_SRC = 2'd2;
  localparam logic [1:0] KIND_LEFT_NBR = 2'd3;

  gather_state_t state;
  logic          g_half;
  logic          g_buf;
  logic [5:0]    g_bx;
  logic [5:0]    g_by;
  logic [1:0]    g_size;
  logic [6:0]    g_count;
  logic [6:0]    size_n;
  logic          top_nbr;
  logic          left_nbr;
  logic [2:0]    top_first;
  logic [2:0]    top_last;
  logic [2:0]    left_group;

  assign size_n     = 7'd4 << g_size;
  assign top_nbr    = g_by == 6'd0;
  assign left_nbr   = g_bx == 6'd0;
  assign left_group = 3'((g_bx - 6'd1) >> 3);

  always_comb begin
    logic [7:0] top_end;
    top_end   = 8'(g_bx) + 8'(size_n) + 8'(size_n) - 8'd1;
    top_first = left_nbr ? 3'd0 : left_group;
    top_last  = top_end >= 8'd64 ? 3'd7 : 3'(top_end >> 3);
  end

  // Request register, presented to the memories
  logic       req_valid;
  logic       req_nbr;
  logic       req_sel;
  logic [6:0] req_nbr_addr;
  logic       req_odd;
  logic [7:0] req_src_addr;
  logic [1:0] req_kind;
  logic [5:0] req_index;
  logic       req_last;
  logic       req_accept;

  assign req_accept = req_valid && (req_nbr || rb_gnt);

  assign rb_req     = req_valid && !req_nbr;
  assign rb_buf     = g_buf;
  assign rb_odd     = req_odd;
  assign rb_addr    = req_src_addr;
  assign nb_rd_en   = req_valid && req_nbr;
  assign nb_rd_sel  = req_sel;
  assign nb_rd_addr = req_nbr_addr;

  // Next request of the running phase
  logic       next_nbr;
  logic       next_sel;
  logic [6:0] next_nbr_addr;
  logic       next_odd;
  logic [7:0] next_src_addr;
  logic [1:0] next_kind;
  logic [5:0] next_index;
  logic       next_phase_end;

  always_comb begin
    logic [5:0] word;
    logic [2:0] group;
    logic [6:0] row;
    next_nbr       = 1'b0;
    next_sel       = 1'b0;
    next_nbr_addr  = 7'd0;
    next_odd       = 1'b0;
    next_src_addr  = 8'd0;
    next_kind      = KIND_TOP_SRC;
    next_index     = 6'(g_count);
    next_phase_end = 1'b0;
    word           = 6'd0;
    group          = 3'd0;
    row            = 7'd0;
    if (state == TOP) begin
      if (top_nbr) begin
        word           = 6'(g_bx >> 2) + 6'(g_count);
        next_nbr       = 1'b1;
        next_sel       = 1'b0;
        next_nbr_addr  = {g_buf, word};
        next_kind      = KIND_TOP_NBR;
        next_phase_end = g_count == 7'(size_n >> 1);
      end else begin
        group          = top_first + 3'(g_count);
        next_odd       = group[0];
        next_src_addr  = {g_by - 6'd1, group[2:1]};
        next_kind      = KIND_TOP_SRC;
        next_index     = {3'd0, group};
        next_phase_end = group == top_last;
      end
    end else begin
      if (left_nbr) begin
        word           = 6'(g_by >> 2) + 6'(g_count);
        next_nbr       = 1'b1;
        next_sel       = 1'b1;
        next_nbr_addr  = {g_buf, word};
        next_kind      = KIND_LEFT_NBR;
        next_phase_end = g_count == 7'(size_n >> 1);
      end else begin
        row            = 7'(g_by) + g_count;
        next_odd       = left_group[0];
        next_src_addr  = {row >= 7'd63 ? 6'd63 : row[5:0], left_group[2:1]};
        next_kind      = KIND_LEFT_SRC;
        next_phase_end = g_count == 7'(size_n + size_n - 7'd1);
      end
    end
  end

  // Return pipeline; both memories have the same read latency
  localparam int RETURN_DELAY = SRC_READ_LATENCY;

  logic       tag_valid [1:RETURN_DELAY];
  logic [1:0] tag_kind  [1:RETURN_DELAY];
  logic [5:0] tag_index [1:RETURN_DELAY];
  logic       tag_last  [1:RETURN_DELAY];
  logic       tag_nbr   [1:RETURN_DELAY];

  logic        ret_valid;
  logic [1:0]  ret_kind;
  logic [5:0]  ret_index;
  logic        ret_last;
  logic [79:0] ret_data;

  logic [6:0] post_count;
  logic [6:0] post_chunks;
  logic       final_wait;

  assign post_chunks = g_size[1] ? 7'(size_n >> 2) : 7'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      req_valid  <= 1'b0;
      g_count    <= 7'd0;
      post_count <= 7'd0;
      final_wait <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (gs_valid) begin
            state   <= TOP;
            g_count <= 7'd0;
          end
        end
        TOP, LEFT: begin
          if (!req_valid || req_accept) begin
            if (req_valid && req_last) begin
              req_valid <= 1'b0;
              state     <= WAIT;
            end else begin
              req_valid <= 1'b1;
              if (next_phase_end) begin
                g_count <= 7'd0;
                state   <= state == TOP ? LEFT : state;
              end else begin
                g_count <= g_count + 7'd1;
              end
            end
          end
        end
        WAIT: begin
          if (ret_valid && ret_last) begin
            state      <= POST;
            post_count <= 7'd0;
          end
        end
        POST: begin
          post_count <= post_count + 7'd1;
          if (post_count == post_chunks - 7'd1) begin
            state      <= FINAL;
            final_wait <= 1'b1;
          end
        end
        default: begin
          final_wait <= 1'b0;
          if (!final_wait)
            state <= IDLE;
        end
      endcase
    end
  end

  // The last request is marked when the left phase presents its end.
  always_ff @(posedge clk) begin
    if (state == IDLE && gs_valid) begin
      g_half <= gs_half;
      g_buf  <= gs_buf;
      g_bx   <= {gs_x4, 2'b00};
      g_by   <= {gs_y4, 2'b00};
      g_size <= gs_size;
    end
    if ((state == TOP || state == LEFT) && (!req_valid || req_accept)) begin
      req_nbr      <= next_nbr;
      req_sel      <= next_sel;
      req_nbr_addr <= next_nbr_addr;
      req_odd      <= next_odd;
      req_src_addr <= next_src_addr;
      req_kind     <= next_kind;
      req_index    <= next_index;
      req_last     <= state == LEFT && next_phase_end;
    end
  end

  assign gs_busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= RETURN_DELAY; s++)
        tag_valid[s] <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      tag_valid[1] <= req_accept;
      for (int s = 2; s <= RETURN_DELAY; s++)
        tag_valid[s] <= tag_valid[s-1];
      ret_valid <= tag_valid[RETURN_DELAY];
    end
  end

  always_ff @(posedge clk) begin
    tag_kind[1]  <= req_kind;
    tag_index[1] <= req_index;
    tag_last[1]  <= req_last;
    tag_nbr[1]   <= req_nbr;
    for (int s = 2; s <= RETURN_DELAY; s++) begin
      tag_kind[s]  <= tag_kind[s-1];
      tag_index[s] <= tag_index[s-1];
      tag_last[s]  <= tag_last[s-1];
      tag_nbr[s]   <= tag_nbr[s-1];
    end
    ret_kind  <= tag_kind[RETURN_DELAY];
    ret_index <= tag_index[RETURN_DELAY];
    ret_last  <= tag_last[RETURN_DELAY];
    ret_data  <= tag_nbr[RETURN_DELAY] ? {16'd0, nb_rd_data} : rb_data;
  end

  // ----------------------------------------------------------------
  // Reference register writes
  // ----------------------------------------------------------------

  // Neighbor words hold four samples in 16-bit slots. A top line word
  // starts one sample left of a group of four, so each group takes the
  // last three samples of the previous word and the first of the current.
  logic [9:0] slot [4];
  logic [9:0] word_sample [8];
  logic [9:0] previous_slot [1:3];
  logic [9:0] column_sample;
  logic       write_enable [CHAIN];
  logic [9:0] write_data [CHAIN];

  always_comb begin
    for (int s = 0; s < 4; s++)
      slot[s] = ret_data[16*s +: 10];
    for (int s = 0; s < 8; s++)
      word_sample[s] = ret_data[10*s +: 10];
    column_sample = g_bx[2] ? word_sample[3] : word_sample[7];

    for (int k = 0; k < CHAIN; k++) begin
      write_enable[k] = 1'b0;
      write_data[k]   = column_sample;
    end

    // Top samples, k = 65 + x
    for (int k = 65; k < CHAIN; k++) begin
      logic [6:0] u;
      u = 7'(k - 65) + 7'(g_bx);
      case (ret_kind)
        KIND_TOP_SRC: begin
          if (u[6:3] == {1'b0, ret_index[2:0]}) begin
            write_enable[k] = 1'b1;
            write_data[k]   = word_sample[u[2:0]];
          end else if (ret_index[2:0] == 3'd7 && u >= 7'd64) begin
            write_enable[k] = 1'b1;
            write_data[k]   = word_sample[7];
          end
        end
        KIND_TOP_NBR: begin
          if (ret_index != 6'd0 && 6'((k - 65) / 4) == ret_index - 6'd1) begin
            write_enable[k] = 1'b1;
            case ((k - 65) % 4)
              0:       write_data[k] = previous_slot[1];
              1:       write_data[k] = previous_slot[2];
              2:       write_data[k] = previous_slot[3];
              default: write_data[k] = slot[0];
            endcase
          end
        end
        default: ;
      endcase
    end

    // Corner, k = 64
    case (ret_kind)
      KIND_TOP_SRC: begin
        write_enable[64] = !left_nbr && ret_index[2:0] == left_group;
        write_data[64]   = column_sample;
      end
      KIND_TOP_NBR: begin
        write_enable[64] = ret_index == 6'd0;
        write_data[64]   = slot[0];
      end
      KIND_LEFT_NBR: begin
        write_enable[64] = ret_index == 6'd0 && !top_nbr;
        write_data[64]   = slot[0];
      end
      default: ;
    endcase

    // Left samples, k = 63 - y
    for (int k = 0; k < 64; k++) begin
      case (ret_kind)
        KIND_LEFT_NBR: begin
          if (6'((64 - k) / 4) == ret_index) begin
            write_enable[k] = 1'b1;
            write_data[k]   = slot[(64 - k) % 4];
          end
        end
        KIND_LEFT_SRC: begin
          write_enable[k] = ret_index == 6'(63 - k);
          write_data[k]   = column_sample;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      for (int k = 0; k < CHAIN; k++) begin
        if (write_enable[k])
          chain[g_half][k] <= write_data[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid && ret_kind == KIND_TOP_NBR) begin
      previous_slot[1] <= slot[1];
      previous_slot[2] <= slot[2];
      previous_slot[3] <= slot[3];
    end
  end

  // ----------------------------------------------------------------
  // Boundary load, DC sum and planar corners
  // ----------------------------------------------------------------

  logic [79:0] chunk;
  logic        chunk_side;
  logic [1:0]  chunk_group;
  logic [16:0] dc_sum;
  logic [16:0] dc_next;
  logic [9:0]  dc_q [2];
  logic [9:0]  top_n_q [2];
  logic [9:0]  left_n_q [2];

  always_comb begin
    logic [6:0] groups;
    groups      = g_size[1] ? 7'(size_n >> 3) : 7'd1;
    chunk_side  = post_count >= groups;
    chunk_group = 2'(chunk_side ? post_count - groups : post_count);
    for (int i = 0; i < 8; i++) begin
      if (chunk_side)
        chunk[10*i +: 10] = chain[g_half][63 - 8*chunk_group - i];
      else
        chunk[10*i +: 10] = chain[g_half][65 + 8*chunk_group + i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bd_we <= 1'b0;
    else
      bd_we <= state == POST;
  end

  always_ff @(posedge clk) begin
    if (state == POST) begin
      bd_half  <= g_half;
      bd_side  <= chunk_side;
      bd_group <= chunk_group;
      bd_size  <= g_size;
      bd_data  <= chunk;
    end
  end

  always_comb begin
    logic [12:0] chunk_sum;
    chunk_sum = 13'd0;
    for (int i = 0; i < 8; i++) begin
      if (i < 4 || g_size != 2'd0)
        chunk_sum = chunk_sum + 13'(bd_data[10*i +: 10]);
    end
    dc_next = dc_sum + 17'(chunk_sum);
  end

  always_ff @(posedge clk) begin
    if (state == IDLE)
      dc_sum <= 17'd0;
    else if (bd_we)
      dc_sum <= dc_next;
  end

  // Smoothed T[N] and L[N] for N of 8 and above
  function automatic logic [9:0] smooth(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
    return 10'(({2'b00, a} + {1'b0, b, 1'b0} + {2'b00, c} + 12'd2) >> 2);
  endfunction

  logic [9:0] corner_top;
  logic [9:0] corner_left;
  logic [9:0] dc_result;

  always_comb begin
    case (g_size)
      2'd0: begin
        corner_top  = chain[g_half][69];
        corner_left = chain[g_half][59];
      end
      2'd1: begin
        corner_top  = smooth(chain[g_half][72], chain[g_half][73], chain[g_half][74]);
        corner_left = smooth(chain[g_half][56], chain[g_half][55], chain[g_half][54]);
      end
      2'd2: begin
        corner_top  = smooth(chain[g_half][80], chain[g_half][81], chain[g_half][82]);
        corner_left = smooth(chain[g_half][48], chain[g_half][47], chain[g_half][46]);
      end
      default: begin
        corner_top  = smooth(chain[g_half][96], chain[g_half][97], chain[g_half][98]);
        corner_left = smooth(chain[g_half][32], chain[g_half][31], chain[g_half][30]);
      end
    endcase
    dc_result = 10'((dc_sum + 17'(size_n)) >> (3 + g_size));
  end

  always_ff @(posedge clk) begin
    if (state == FINAL && !final_wait) begin
      dc_q[g_half]     <= dc_result;
      top_n_q[g_half]  <= corner_top;
      left_n_q[g_half] <= corner_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      gd_valid <= 1'b0;
    else
      gd_valid <= state == FINAL && !final_wait;
  end

  assign gd_half  = g_half;
  assign dc_value = {dc_q[1], dc_q[0]};

  // ----------------------------------------------------------------
  // Projected references
  // ----------------------------------------------------------------

  // Entry n - 1 of a buffer holds ref[-n] of the running mode.
  logic [9:0] projection [2][32];

  function automatic logic [7:0] projected_position(
    input logic [10:0] index,
    input logic [1:0]  size,
    input logic        transposed
  );
    logic [6:0] limited;
    logic [6:0] size_limit;
    size_limit = 7'd4 << size;
    limited    = index > 11'(size_limit) ? size_limit : index[6:0];
    return transposed ? 8'd64 + 8'(limited) : 8'd64 - 8'(limited);
  endfunction

  logic [7:0] fill_position [2];

  assign fill_position[0] = projected_position(fl_index0, fl_size, fl_transposed);
  assign fill_position[1] = projected_position(fl_index1, fl_size, fl_transposed);

  always_ff @(posedge clk) begin
    if (fl_valid) begin
      projection[fl_buf][fl_entry]        <= chain[fl_half][fill_position[0]];
      projection[fl_buf][fl_entry + 5'd1] <= chain[fl_half][fill_position[1]];
    end
  end

  // ----------------------------------------------------------------
  // Window stage 1
  // ----------------------------------------------------------------

  // Source j of the extraction is chain index j - 2. Negative references of
  // a projected mode replace the chain samples that the linear layout
  // would give.
  localparam int SOURCE = CHAIN + 4;

  logic [9:0] source [SOURCE];

  always_comb begin
    for (int j = 0; j < SOURCE; j++) begin
      if (j < 2 || j >= CHAIN + 2)
        source[j] = 10'd0;
      else
        source[j] = chain[wn_half][j - 2];
    end
    if (wn_ext) begin
      for (int n = 0; n < 32; n++) begin
        if (wn_transposed)
          source[65 + n + 2] = projection[wn_ext_buf][n];
        else
          source[63 - n + 2] = projection[wn_ext_buf][n];
      end
    end
  end

  // Coarse shift by multiples of 8, 18 samples kept
  logic [9:0] coarse [18];
  logic [9:0] small_window [7];
  logic [9:0] row_left [3];
  logic [9:0] end_sample;

  always_comb begin
    for (int m = 0; m < 18; m++) begin
      logic [7:0] j;
      j = {wn_start_a[6:3], 3'b000} + 8'(m);
      coarse[m] = j < 8'(SOURCE) ? source[j] : 10'd0;
    end

    // Window B: chain 52 to 75, 4x4 blocks only
    for (int m = 0; m < 7; m++)
      small_window[m] = source[52 + 2 + 32'(wn_start_b) + m];

    // Left samples L[y+1], L[y], L[y-1] of the planar row
    for (int m = 0; m < 3; m++)
      row_left[m] = chain[wn_half][62 - 32'(wn_row) + m];

    case ({wn_transposed, wn_size})
      3'b000:  end_sample = chain[wn_half][72];
      3'b001:  end_sample = chain[wn_half][80];
      3'b010:  end_sample = chain[wn_half][96];
      3'b011:  end_sample = chain[wn_half][128];
      3'b100:  end_sample = chain[wn_half][56];
      3'b101:  end_sample = chain[wn_half][48];
      3'b110:  end_sample = chain[wn_half][32];
      default: end_sample = chain[wn_half][0];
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

  always_ff @(posedge clk) begin
    if (wn_valid) begin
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
  end

  // ----------------------------------------------------------------
  // Window stage 2
  // ----------------------------------------------------------------

  logic [9:0] fine [11];
  logic [9:0] window_a [11];
  logic [9:0] window_b [7];
  logic [9:0] center [LANES];
  logic [9:0] row_sample_a;
  logic [9:0] row_sample_b;
  logic [9:0] tap [LANES][4];

  always_comb begin
    for (int m = 0; m < 11; m++)
      fine[m] = w1_coarse[32'(w1_fine) + m];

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

    for (int l = 0; l < LANES; l++) begin
      if (w1_filtered && !wn_raw_a[l])
        center[l] = smooth(window_a[l], window_a[l+1], window_a[l+2]);
      else
        center[l] = window_a[l+1];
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
        tap[l][0] = w1_small_block ? center[l % 4] : center[l];
        tap[l][1] = left_n_q[w1_half];
        tap[l][2] = w1_small_block && l >= 4 ? row_sample_b : row_sample_a;
        tap[l][3] = top_n_q[w1_half];
      end else if (w1_small_block && l >= 4) begin
        for (int t = 0; t < 4; t++)
          tap[l][t] = window_b[l - 4 + t];
      end else begin
        tap[l][0] = window_a[l];
        tap[l][1] = center[l];
        tap[l][2] = window_a[l + 2];
        tap[l][3] = window_a[l + 3];
      end
    end

    for (int l = 0; l < LANES; l++)
      for (int t = 0; t < 4; t++)
        lane_sample[11*(4*l + t) +: 11] = {1'b0, tap[l][t]};
  end

endmodule
