// ----------------------------------------------------------------
// kiln_sched.sv  Block sequencing, mode order and array issue
// ----------------------------------------------------------------

module kiln_sched
  import kiln_pkg::ARR_FIFO_DEPTH;
  import kiln_pkg::MIP_FIFO_DEPTH;
  import kiln_pkg::CAND_BLOCKS;
  import kiln_pkg::UP_LATENCY;
  import kiln_pkg::RD_FIFO_DEPTH;
(
  input  logic         clk,
  input  logic         rst_n,

  // Block commands from kiln_ingest
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [66:0]  cmd_modes,
  input  logic [31:0]  cmd_matrix,
  input  logic [3:0]   cmd_x4,
  input  logic [3:0]   cmd_y4,
  input  logic [1:0]   cmd_size,
  input  logic         cmd_last,
  input  logic [7:0]   cmd_tag,
  input  logic         cmd_buf,

  // Reference gather
  output logic         gs_valid,
  input  logic         gs_busy,
  output logic [1:0]   gs_half,
  output logic         gs_buf,
  output logic [3:0]   gs_x4,
  output logic [3:0]   gs_y4,
  output logic [1:0]   gs_size,
  input  logic         gd_valid,
  input  logic [1:0]   gd_half,

  // Boundary load into kiln_mip
  output logic         bl_valid,
  output logic [1:0]   bl_slot,
  output logic         bl_half,
  output logic [1:0]   bl_size,
  input  logic         bl_done,

  // Beat issue
  output logic         is_beat,
  output logic         is_planar,
  output logic [6:0]   is_mode,
  output logic [1:0]   is_size,
  output logic         is_half,
  output logic [4:0]   is_row,
  output logic [4:0]   is_x0,
  output logic         is_first,
  output logic         is_dc,
  output logic         is_dc_half,
  output logic         is_mx,
  output logic [7:0]   is_mx_addr,
  output logic         is_mx_buf,
  output logic [3:0]   is_mx_word,
  output logic         is_mx_transposed,

  // Mode descriptors and credits of kiln_satd
  output logic         ds_valid,
  input  logic         ds_ready,
  output logic         ds_buf,
  output logic [3:0]   ds_x4,
  output logic [3:0]   ds_y4,
  output logic [1:0]   ds_size,
  output logic         ds_transposed,
  output logic         ds_matrix,
  output logic [6:0]   ds_mode,
  output logic [7:0]   ds_tag,
  output logic         ds_last_mode,
  output logic         ds_last_block,
  output logic         ds_empty,
  input  logic         arr_pop,
  input  logic         mip_pop,

  // Reduced prediction queue of kiln_array
  input  logic         rd_pending,
  input  logic         rd_pending_last,
  input  logic         rd_pending_buf,
  input  logic         rd_pending_half,
  input  logic [1:0]   rd_pending_size,
  input  logic         rd_transposed,
  output logic         rd_take,

  // Upsampler drain
  output logic         up_en,
  output logic         up_buf,
  output logic [6:0]   up_beat,

  // Weights and matrix availability
  input  logic         matrix_en,
  input  logic         weights_ready,
  input  logic         mip_ready,
  input  logic         wb_full,
  output logic         wb_take,
  output logic         wt_we,

  // Keep decisions, to kiln_sorter
  output logic         kp_valid,
  output logic         kp_keep,

  input  logic         blk_sent
);

  // ----------------------------------------------------------------
  // Block intake
  // ----------------------------------------------------------------

  // Mode order: planar, angular 2 to 66, DC, then matrix k. Bit 66 of the
  // ordered mask is DC and bit 67 + k is matrix mode k. Matrix bits enter
  // the mask only when the matrix picker issues the mode.
  localparam int ORDER = 99;

  // Lowest set bit, searched in groups of eight so that no carry ripples
  // through the mask
  function automatic logic [ORDER-1:0] lowest_one(input logic [ORDER-1:0] mask);
    logic [103:0] padded;
    logic [12:0]  group_any;
    logic [12:0]  group_below;
    logic [103:0] first;
    padded = {5'd0, mask};
    for (int g = 0; g < 13; g++)
      group_any[g] = |padded[8*g +: 8];
    for (int g = 0; g < 13; g++) begin
      group_below[g] = 1'b0;
      for (int h = 0; h < g; h++)
        group_below[g] = group_below[g] | group_any[h];
    end
    for (int p = 0; p < 104; p++) begin
      first[p] = padded[p] && !group_below[p / 8];
      for (int q = 8 * (p / 8); q < p; q++)
        first[p] = first[p] && !padded[q];
    end
    return first[ORDER-1:0];
  endfunction

  // At least two bits set, from pairs within and across groups of eight
  function automatic logic at_least_two(input logic [ORDER-1:0] mask);
    logic [103:0] padded;
    logic [12:0]  group_any;
    logic         result;
    padded = {5'd0, mask};
    result = 1'b0;
    for (int g = 0; g < 13; g++) begin
      group_any[g] = |padded[8*g +: 8];
      for (int i = 0; i < 8; i++)
        for (int j = i + 1; j < 8; j++)
          result = result | (padded[8*g + i] & padded[8*g + j]);
    end
    for (int g = 0; g < 13; g++)
      for (int h = g + 1; h < 13; h++)
        result = result | (group_any[g] & group_any[h]);
    return result;
  endfunction

  function automatic logic [6:0] one_hot_index(input logic [ORDER-1:0] one_hot);
    logic [6:0] index;
    index = 7'd0;
    for (int p = 0; p < ORDER; p++) begin
      if (one_hot[p])
        index = index | 7'(p);
    end
    return index;
  endfunction

  // Places 0 and 1 are the reference halves, places 2 and 3 the matrix
  // slots. The ring of places holds the accepted blocks in order.
  localparam int PLACES = 4;

  logic              half_busy [PLACES];
  logic              gathered  [PLACES];
  logic              pick_done [PLACES];
  logic [ORDER-1:0]  block_mask [PLACES];
  logic [3:0]        block_x4 [PLACES];
  logic [3:0]        block_y4 [PLACES];
  logic [1:0]        block_size [PLACES];
  logic [7:0]        block_tag [PLACES];
  logic              block_buf [PLACES];
  logic              block_last [PLACES];
  logic [31:0]       block_request [PLACES];
  logic              matrix_done [PLACES];
  logic [3:0]        block_sequence [PLACES];
  logic              block_loaded [PLACES];
  logic              block_boundary [PLACES];

  logic [1:0]        order [PLACES];
  logic [1:0]        accept_entry;
  logic [1:0]        accept_half;
  logic              slot_block;
  logic              place_free;
  logic [2:0]        outstanding;
  logic              accept;
  logic [ORDER-1:0]  ordered;
  logic [31:0]       requested;
  logic [5:0]        matrix_modes;
  logic [3:0]        accept_sequence;

  always_comb begin
    case (cmd_size)
      2'd0:    matrix_modes = 6'd32;
      2'd1:    matrix_modes = 6'd16;
      default: matrix_modes = 6'd12;
    endcase
    ordered[0]     = cmd_modes[0];
    ordered[65:1]  = cmd_modes[66:2];
    ordered[66]    = cmd_modes[1];
    ordered[98:67] = 32'd0;
    for (int k = 0; k < 32; k++)
      requested[k] = cmd_matrix[k] && 6'(k) < matrix_modes;
  end

  // A block of matrix modes only, or of none, up to 16x16 takes a free
  // matrix slot. Every other block, or one that finds both slots busy,
  // takes a free reference half.
  assign slot_block = ordered[66:0] == '0 && cmd_size != 2'd3;

  always_comb begin
    place_free  = 1'b1;
    accept_half = 2'd0;
    if (slot_block && !half_busy[2])
      accept_half = 2'd2;
    else if (slot_block && !half_busy[3])
      accept_half = 2'd3;
    else if (half_busy[0] && !half_busy[1])
      accept_half = 2'd1;
    else if (half_busy[0])
      place_free = 1'b0;
  end

  assign accept    = cmd_valid && place_free && !gs_busy
                  && outstanding < 3'(CAND_BLOCKS);
  assign cmd_ready = accept;

  assign gs_valid = accept;
  assign gs_half  = accept_half;
  assign gs_buf   = cmd_buf;
  assign gs_x4    = cmd_x4;
  assign gs_y4    = cmd_y4;
  assign gs_size  = cmd_size;

  // The sequence number orders blocks for the product policy. Blocks in
  // flight (at most CAND_BLOCKS, five) lie within four of each other, so
  // four bits keep the sign of a difference.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding     <= 3'd0;
      accept_sequence <= 4'd0;
    end else begin
      outstanding <= outstanding + 3'(accept) - 3'(blk_sent);
      if (accept)
        accept_sequence <= accept_sequence + 4'd1;
    end
  end

  // ----------------------------------------------------------------
  // Mode picker
  // ----------------------------------------------------------------

  logic [1:0]       pick_entry;
  logic [1:0]       pick_half;
  logic             pick_active;
  logic [ORDER-1:0] pick_mask;
  logic [ORDER-1:0] pick_first_bit;
  logic [ORDER-1:0] pick_rest;
  logic [6:0]       pick_position;
  logic             pick_regular;
  logic             pick_matrix;
  logic             pick_empty;
  logic             pick_last;
  logic             pick_known;
  logic             pick_multiple;
  logic             matrix_allowed;
  logic             pick_fire;
  logic             beat_room;
  logic             product_room;
  logic [6:0]       pick_mode;
  logic             pick_final;

  assign matrix_allowed = matrix_en && weights_ready && mip_ready;
  assign pick_active    = half_busy[pick_half] && gathered[pick_half] && !pick_done[pick_half];
  assign pick_mask      = block_mask[pick_half];

  // The last descriptor of a block is known once no mode remains and the
  // matrix picker has decided every requested matrix mode.
  always_comb begin
    pick_first_bit = lowest_one(pick_mask);
    pick_rest      = pick_mask & ~pick_first_bit;
    pick_position  = one_hot_index(pick_first_bit);

    pick_multiple = at_least_two(pick_mask);
    pick_regular  = |pick_mask[66:0];
    pick_matrix   = !pick_regular && |pick_mask[98:67];
    pick_empty    = pick_mask == '0 && matrix_done[pick_half];
    pick_last     = !pick_multiple && matrix_done[pick_half];
    pick_known    = pick_multiple || matrix_done[pick_half];

    if (pick_position == 7'd0)
      pick_mode = 7'd0;
    else if (pick_position == 7'd66)
      pick_mode = 7'd1;
    else if (pick_position < 7'd66)
      pick_mode = pick_position + 7'd1;
    else
      pick_mode = pick_position - 7'd67;

    // Last regular mode of the block; no regular mode enters the mask later
    pick_final = pick_regular && pick_rest[66:0] == '0;
  end

  // ----------------------------------------------------------------
  // Matrix picker
  // ----------------------------------------------------------------

  // Matrix modes are issued to the product engine in block order, well
  // ahead of their descriptors, once the block's boundary has been loaded
  // into a kiln_mip boundary half. The matrix condition is sampled as each
  // mode is issued, and a mode not issued is skipped. A block that skips
  // all its matrix modes before its load takes no boundary half.
  logic [1:0]  matrix_entry;
  logic [1:0]  matrix_half;
  logic        matrix_active;
  logic        matrix_pending;
  logic [31:0] matrix_request;
  logic [31:0] matrix_first_bit;
  logic [4:0]  matrix_k;
  logic        matrix_issue;
  logic        matrix_skip;
  logic        matrix_finish;
  logic        load_start;
  logic        load_wait;
  logic        boundary_next;

  assign matrix_active  = half_busy[matrix_half] && gathered[matrix_half] && !matrix_done[matrix_half];
  assign matrix_request = block_request[matrix_half];

  always_comb begin
    logic [ORDER-1:0] first;
    first            = lowest_one({67'd0, matrix_request});
    matrix_first_bit = first[31:0];
    matrix_k         = 5'(one_hot_index(first));
  end

  assign matrix_pending = matrix_active && matrix_request != 32'd0;
  assign matrix_finish  = matrix_active && matrix_request == 32'd0;
  assign matrix_issue   = matrix_pending && block_loaded[matrix_half] && matrix_allowed && product_room;
  assign matrix_skip    = matrix_pending && !load_wait && !matrix_allowed;

  // Descriptors wait in a short local queue, so that the array can run
  // further ahead of SATD than its descriptor queue reaches. A regular beat
  // may then enter the array queue before its descriptor reaches kiln_satd,
  // which holds it there until the descriptor arrives. A drain waits for
  // its descriptor, because the kiln_mip queue is short.
  localparam int LOCAL = 4;

  logic [30:0] local_queue [LOCAL];
  logic [2:0]  local_count;
  logic [1:0]  local_write;
  logic [1:0]  local_read;
  logic        local_pop;

  assign pick_fire = pick_active && local_count != 3'(LOCAL) && pick_known
                  && (!pick_regular || beat_room);
  assign local_pop = ds_valid && ds_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_count <= 3'd0;
      local_write <= 2'd0;
      local_read  <= 2'd0;
    end else begin
      local_count <= local_count + 3'(pick_fire) - 3'(local_pop);
      if (pick_fire)
        local_write <= local_write + 2'd1;
      if (local_pop)
        local_read <= local_read + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_fire)
      local_queue[local_write] <= {block_buf[pick_half], block_x4[pick_half], block_y4[pick_half],
                                   block_size[pick_half],
                                   pick_regular && pick_mode >= 7'd2 && pick_mode < 7'd34,
                                   pick_matrix, pick_empty ? 7'd0 : pick_mode, block_tag[pick_half],
                                   pick_empty || pick_last, block_last[pick_half], pick_empty};
  end

  assign ds_valid = local_count != 3'd0;
  assign {ds_buf, ds_x4, ds_y4, ds_size, ds_transposed, ds_matrix, ds_mode, ds_tag,
          ds_last_mode, ds_last_block, ds_empty} = local_queue[local_read];


  // ----------------------------------------------------------------
  // Half bookkeeping and release
  // ----------------------------------------------------------------

  // A half is released once the last beat of its block's last regular
  // mode has been issued and its last descriptor picked, in whichever
  // order they come. The last issued beat reads the half up to five
  // cycles after issue and its DC value eight, and the next gather's
  // first write is visible eight cycles after the release at the
  // earliest. The boundary load ends before the block's matrix modes are
  // issued, and they are issued before its last pick. Both events come
  // in block order, so places are released in ring order.
  logic       issue_done [PLACES];
  logic       issue_final;
  logic [1:0] beat_half;
  logic [1:0] release_entry;
  logic [1:0] release_half;
  logic       oldest_complete;

  assign pick_half    = order[pick_entry];
  assign matrix_half  = order[matrix_entry];
  assign release_half = order[release_entry];

  assign oldest_complete = half_busy[release_half] && pick_done[release_half]
                        && (issue_done[release_half] || (issue_final && beat_half == release_half));

  // The issue flags need no reset: a flag is read only while its half is
  // busy, and acceptance writes it.
  always_ff @(posedge clk) begin
    if (issue_final)
      issue_done[beat_half] <= 1'b1;
    if (accept)
      issue_done[accept_half] <= ordered[66:0] == '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_entry  <= 2'd0;
      pick_entry    <= 2'd0;
      matrix_entry  <= 2'd0;
      release_entry <= 2'd0;
      for (int h = 0; h < PLACES; h++) begin
        order[h]        <= 2'd0;
        half_busy[h]    <= 1'b0;
        gathered[h]     <= 1'b0;
        pick_done[h]    <= 1'b0;
        block_loaded[h] <= 1'b0;
      end
    end else begin
      if (accept) begin
        half_busy[accept_half] <= 1'b1;
        gathered[accept_half]  <= 1'b0;
        pick_done[accept_half] <= 1'b0;
        order[accept_entry]    <= accept_half;
        accept_entry           <= accept_entry + 2'd1;
      end
      if (gd_valid)
        gathered[gd_half] <= 1'b1;
      for (int h = 0; h < PLACES; h++) begin
        if (accept && accept_half == 2'(h))
          block_loaded[h] <= 1'b0;
        else if (bl_done && matrix_half == 2'(h))
          block_loaded[h] <= 1'b1;
      end
      if (pick_fire && (pick_empty || pick_last)) begin
        pick_done[pick_half] <= 1'b1;
        pick_entry           <= pick_entry + 2'd1;
      end
      if (matrix_finish)
        matrix_entry <= matrix_entry + 2'd1;

      if (oldest_complete) begin
        half_busy[release_half] <= 1'b0;
        release_entry           <= release_entry + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      block_x4[accept_half]   <= cmd_x4;
      block_y4[accept_half]   <= cmd_y4;
      block_size[accept_half] <= cmd_size;
      block_tag[accept_half]  <= cmd_tag;
      block_buf[accept_half]  <= cmd_buf;
      block_last[accept_half] <= cmd_last;
      block_sequence[accept_half] <= accept_sequence;
    end
    if (load_start)
      block_boundary[matrix_half] <= boundary_next;
    for (int h = 0; h < PLACES; h++) begin
      if (accept && accept_half == 2'(h)) begin
        block_mask[h]    <= ordered;
        block_request[h] <= requested;
        matrix_done[h]   <= 1'b0;
      end else begin
        if (pick_fire && pick_half == 2'(h)) begin
          if (matrix_issue && matrix_half == 2'(h))
            block_mask[h] <= pick_rest | {pick_rest[98:67] | matrix_first_bit, 67'd0};
          else
            block_mask[h] <= pick_rest;
        end else if (matrix_issue && matrix_half == 2'(h)) begin
          block_mask[h] <= block_mask[h] | {matrix_first_bit, 67'd0};
        end
        if ((matrix_issue || matrix_skip) && matrix_half == 2'(h))
          block_request[h] <= matrix_request & ~matrix_first_bit;
        if (matrix_finish && matrix_half == 2'(h))
          matrix_done[h] <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Mode queues
  // ----------------------------------------------------------------

  localparam int QUEUE = 4;

  // Regular modes: sequence, last regular mode, DC flag, planar flag,
  // mode, half, size
  logic [17:0] beat_queue [QUEUE];
  logic [2:0]  beat_count;
  logic [1:0]  beat_write;
  logic [1:0]  beat_read;
  logic        beat_pop;

  // Matrix modes: sequence, k, boundary half, size
  logic [11:0] product_queue [QUEUE];
  logic [2:0]  product_count;
  logic [1:0]  product_write;
  logic [1:0]  product_read;
  logic        product_pop;

  logic        beat_push;
  logic        product_push;

  assign beat_room    = beat_count != 3'(QUEUE);
  assign product_room = product_count != 3'(QUEUE);
  assign beat_push    = pick_fire && pick_regular;
  assign product_push = matrix_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count    <= 3'd0;
      beat_write    <= 2'd0;
      beat_read     <= 2'd0;
      product_count <= 3'd0;
      product_write <= 2'd0;
      product_read  <= 2'd0;
    end else begin
      beat_count    <= beat_count + 3'(beat_push) - 3'(beat_pop);
      product_count <= product_count + 3'(product_push) - 3'(product_pop);
      if (beat_push)
        beat_write <= beat_write + 2'd1;
      if (beat_pop)
        beat_read <= beat_read + 2'd1;
      if (product_push)
        product_write <= product_write + 2'd1;
      if (product_pop)
        product_read <= product_read + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push)
      beat_queue[beat_write] <= {block_sequence[pick_half], pick_final, pick_mode == 7'd1, pick_mode == 7'd0,
                                 pick_mode, pick_half, block_size[pick_half]};
    if (product_push)
      product_queue[product_write] <= {block_sequence[matrix_half], matrix_k, block_boundary[matrix_half],
                                       block_size[matrix_half]};
  end

  // ----------------------------------------------------------------
  // Beat engine
  // ----------------------------------------------------------------

  logic        beat_valid;
  logic [3:0]  beat_sequence;
  logic        beat_final;
  logic        beat_dc;
  logic        beat_planar;
  logic [6:0]  beat_mode;
  logic [1:0]  beat_size;
  logic [7:0]  beat_index;
  logic [7:0]  beat_last_index;
  logic        beat_last;
  logic [4:0]  arr_credit;
  logic        arr_space;
  logic        issue_regular;
  logic        issue_dc;
  logic        product_issue;
  logic [4:0]  next_row;
  logic [4:0]  next_x0;

  assign beat_valid    = beat_count != 3'd0;
  assign beat_sequence = beat_queue[beat_read][17:14];
  assign beat_final    = beat_queue[beat_read][13];
  assign beat_dc       = beat_queue[beat_read][12];
  assign beat_planar   = beat_queue[beat_read][11];
  assign beat_mode     = beat_queue[beat_read][10:4];
  assign beat_half     = beat_queue[beat_read][3:2];
  assign beat_size     = beat_queue[beat_read][1:0];

  always_comb begin
    case (beat_size)
      2'd0:    beat_last_index = 8'd1;
      2'd1:    beat_last_index = 8'd7;
      2'd2:    beat_last_index = 8'd31;
      default: beat_last_index = 8'd127;
    endcase
    case (beat_size)
      2'd0: begin
        next_row = {3'd0, beat_index[0], 1'b0};
        next_x0  = 5'd0;
      end
      2'd1: begin
        next_row = {2'd0, beat_index[2:0]};
        next_x0  = 5'd0;
      end
      2'd2: begin
        next_row = {1'b0, beat_index[4], beat_index[2:0]};
        next_x0  = {1'b0, beat_index[3], 3'd0};
      end
      default: begin
        next_row = {beat_index[6:5], beat_index[2:0]};
        next_x0  = {beat_index[4:3], 3'd0};
      end
    endcase
  end

  assign beat_last     = beat_index == beat_last_index;
  assign arr_space     = arr_credit != 5'(ARR_FIFO_DEPTH);
  assign issue_dc      = beat_valid && beat_dc && arr_space;
  assign issue_regular = beat_valid && !beat_dc && arr_space && !product_issue;
  assign beat_pop      = (issue_dc || issue_regular) && beat_last;
  assign issue_final   = beat_pop && beat_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 8'd0;
      arr_credit <= 5'd0;
    end else begin
      if (issue_dc || issue_regular)
        beat_index <= beat_last ? 8'd0 : beat_index + 8'd1;
      arr_credit <= arr_credit + 5'(issue_dc || issue_regular) - 5'(arr_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_beat <= 1'b0;
      is_dc   <= 1'b0;
    end else begin
      is_beat <= issue_regular;
      is_dc   <= issue_dc;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_regular) begin
      is_planar  <= beat_planar;
      is_mode    <= beat_mode;
      is_row     <= next_row;
      is_x0      <= next_x0;
      is_first   <= beat_index == 8'd0;
    end
    if (issue_dc)
      is_dc_half <= beat_half[0];
  end

  // ----------------------------------------------------------------
  // Product engine
  // ----------------------------------------------------------------

  // Words are issued against credits of the reduced prediction queue, so
  // a product may pause between words.
  logic        product_valid;
  logic [3:0]  product_sequence;
  logic [4:0]  product_k;
  logic        product_half;
  logic [1:0]  product_size;
  logic        product_active;
  logic [3:0]  product_word;
  logic [3:0]  product_last_word;
  logic        product_buf;
  logic        product_policy;
  logic        product_transposed;
  logic [3:0]  product_matrix;
  logic [7:0]  product_addr;
  logic [3:0]  issue_word;
  logic        product_first;
  logic [4:0]  rd_credit;
  logic        wt_we_q;

  assign product_valid    = product_count != 3'd0;
  assign product_sequence = product_queue[product_read][11:8];
  assign product_k        = product_queue[product_read][7:3];
  assign product_half     = product_queue[product_read][2];
  assign product_size     = product_queue[product_read][1:0];

  // While its own block or an older one still has regular beats to issue,
  // a product takes an array cycle only when the array queue holds enough
  // beats to cover it, because SATD then needs every array cycle. The
  // level leaves the eleven-cycle credit loop of the queue plus two beats
  // in reserve. Sequence numbers of blocks in flight lie within four of
  // each other, so the beat is later when the difference is 1 to 4.
  localparam int STEAL_LEVEL = 13;

  logic       beat_later;
  logic [3:0] sequence_distance;

  assign sequence_distance = beat_sequence - product_sequence;
  assign beat_later        = sequence_distance != 4'd0 && !sequence_distance[3];
  assign product_policy    = !beat_valid || beat_dc || beat_later
                          || arr_credit >= 5'(STEAL_LEVEL);

  assign product_issue = product_valid && rd_credit != 5'(RD_FIFO_DEPTH) && product_policy
                      && (product_active || (!wb_full && !wt_we_q));
  assign product_first = product_issue && !product_active;
  assign issue_word    = product_active ? product_word : 4'd0;

  always_comb begin
    case (product_size)
      2'd0: begin
        product_last_word  = 4'd1;
        product_transposed = product_k >= 5'd16;
        product_matrix     = 4'(product_k >= 5'd16 ? product_k - 5'd16 : product_k);
        product_addr       = {3'd0, product_matrix, issue_word[0]};
      end
      2'd1: begin
        product_last_word  = 4'd3;
        product_transposed = product_k >= 5'd8;
        product_matrix     = 4'(product_k >= 5'd8 ? product_k - 5'd8 : product_k);
        product_addr       = 8'd32 + {3'd0, product_matrix[2:0], issue_word[1:0]};
      end
      default: begin
        product_last_word  = 4'd15;
        product_transposed = product_k >= 5'd6;
        product_matrix     = 4'(product_k >= 5'd6 ? product_k - 5'd6 : product_k);
        product_addr       = 8'd64 + {product_matrix, issue_word};
      end
    endcase
  end

  assign product_pop = product_issue && issue_word == product_last_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_active <= 1'b0;
      product_word   <= 4'd0;
      product_buf    <= 1'b0;
      rd_credit      <= 5'd0;
    end else begin
      if (product_pop) begin
        product_active <= 1'b0;
        product_word   <= 4'd0;
        product_buf    <= !product_buf;
      end else if (product_issue) begin
        product_active <= 1'b1;
        product_word   <= issue_word + 4'd1;
      end
      rd_credit <= rd_credit + 5'(product_issue) - 5'(rd_take);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      is_mx <= 1'b0;
    else
      is_mx <= product_issue;
  end

  // Regular beats and matrix words share is_size and is_half.
  always_ff @(posedge clk) begin
    if (product_issue) begin
      is_size          <= product_size;
      is_half          <= product_half;
      is_mx_addr       <= product_addr;
      is_mx_buf        <= product_buf;
      is_mx_word       <= issue_word;
      is_mx_transposed <= product_transposed;
    end else if (issue_regular) begin
      is_size <= beat_size;
      is_half <= beat_half[0];
    end
  end

  // ----------------------------------------------------------------
  // Reduced buffers and drain engine
  // ----------------------------------------------------------------

  // A queued word enters its reduced buffer once the buffer's previous
  // drain has been issued. kiln_mip stores a word one cycle after rd_we
  // and reads a beat two cycles after the drain decision, so a buffer may
  // be drained from the cycle of its last word and refilled from the cycle
  // after its last drain decision.
  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_WRITING,
    BUFFER_FULL,
    BUFFER_DRAINING
  } buffer_state_t;

  buffer_state_t buffer_state [2];
  logic [1:0]    buffer_size [2];
  logic [4:0]    buffer_words [2];
  logic          buffer_transposed [2];
  logic          buffer_boundary [2];

  logic       drain_buf;
  logic [6:0] drain_beat;
  logic [6:0] drain_last_beat;
  logic [3:0] mip_credit;
  logic       drain_issue;
  logic       drain_last;
  logic       drain_end;
  logic       drain_ready;
  logic [4:0] drain_words;
  logic [4:0] drain_need;

  assign rd_take = rd_pending && (buffer_state[rd_pending_buf] == BUFFER_FREE
                               || buffer_state[rd_pending_buf] == BUFFER_WRITING);

  // A drain starts only after its mode's descriptor has reached kiln_satd.
  logic [5:0] matrix_sent;
  logic [5:0] drains_started;
  logic       drain_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrix_sent    <= 6'd0;
      drains_started <= 6'd0;
    end else begin
      if (local_pop && ds_matrix && !ds_empty)
        matrix_sent <= matrix_sent + 6'd1;
      if (drain_issue && drain_beat == 7'd0)
        drains_started <= drains_started + 6'd1;
    end
  end

  assign drain_sent = drain_beat != 7'd0 || matrix_sent != drains_started;

  // Words stored in the drained buffer, this cycle's write included,
  // because kiln_mip stores a word before it reads for the beat.
  assign drain_words = buffer_words[drain_buf] + 5'(rd_take && rd_pending_buf == drain_buf);

  // A beat of a block that is not transposed needs the reduced rows of
  // its own band of eight rows only, so a drain may overtake its product.
  always_comb begin
    case (buffer_size[drain_buf])
      2'd0: begin
        drain_last_beat = 7'd1;
        drain_need      = 5'd1 + 5'(drain_beat[0]);
      end
      2'd1: begin
        drain_last_beat = 7'd7;
        drain_need      = 5'd1 + 5'(drain_beat[2:1]);
      end
      2'd2: begin
        drain_last_beat = 7'd31;
        drain_need      = drain_beat[4] ? 5'd16 : 5'd8;
      end
      default: begin
        drain_last_beat = 7'd127;
        drain_need      = {drain_beat[6:5], 2'b00} + 5'd4;
      end
    endcase
    // A transposed word fills a column, so every beat needs all words.
    if (buffer_transposed[drain_buf]) begin
      case (buffer_size[drain_buf])
        2'd0:    drain_need = 5'd2;
        2'd1:    drain_need = 5'd4;
        default: drain_need = 5'd16;
      endcase
    end
    drain_ready = buffer_state[drain_buf] == BUFFER_FULL
               || buffer_state[drain_buf] == BUFFER_DRAINING
               || (buffer_state[drain_buf] == BUFFER_WRITING && drain_words >= drain_need);
  end

  assign drain_issue = drain_ready && mip_credit != 4'(MIP_FIFO_DEPTH) && drain_sent;
  assign drain_last  = drain_beat == drain_last_beat;
  assign drain_end   = drain_issue && drain_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      buffer_words[0] <= 5'd0;
      buffer_words[1] <= 5'd0;
      drain_buf       <= 1'b0;
      drain_beat      <= 7'd0;
      mip_credit      <= 4'd0;
      up_en           <= 1'b0;
    end else begin
      if (rd_take) begin
        buffer_state[rd_pending_buf] <= rd_pending_last ? BUFFER_FULL : BUFFER_WRITING;
        buffer_words[rd_pending_buf] <= buffer_words[rd_pending_buf] + 5'd1;
      end
      if (drain_issue) begin
        if (drain_last) begin
          buffer_state[drain_buf] <= BUFFER_FREE;
          buffer_words[drain_buf] <= 5'd0;
          drain_buf               <= !drain_buf;
          drain_beat              <= 7'd0;
        end else begin
          if (buffer_state[drain_buf] == BUFFER_FULL)
            buffer_state[drain_buf] <= BUFFER_DRAINING;
          drain_beat <= drain_beat + 7'd1;
        end
      end
      up_en      <= drain_issue;
      mip_credit <= mip_credit + 4'(drain_issue) - 4'(mip_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_take) begin
      buffer_size[rd_pending_buf]       <= rd_pending_size;
      buffer_transposed[rd_pending_buf] <= rd_transposed;
      buffer_boundary[rd_pending_buf]   <= rd_pending_half;
    end
    if (drain_issue) begin
      up_buf  <= drain_buf;
      up_beat <= drain_beat;
    end
  end

  // ----------------------------------------------------------------
  // Boundary halves
  // ----------------------------------------------------------------

  // The two boundary halves of kiln_mip are given to loading blocks in
  // turn. A half is free once its block has decided every matrix mode
  // and each issued mode has had its last drain decision, and is loaded
  // again two cycles later at the earliest. The upsampler reads the
  // boundary up to three cycles after a drain decision, and a load write
  // takes effect four cycles after the load starts. The drain count takes
  // the decision a cycle late, off the drain issue path. The clean flag holds
  // whether kiln_mip stayed out of isolation and reset since the load
  // started, for the keep decision.
  logic       boundary_busy [2];
  logic       boundary_free [2];
  logic       boundary_closed [2];
  logic       boundary_clean [2];
  logic [5:0] boundary_issued [2];
  logic [5:0] boundary_drained [2];
  logic       drained_valid;
  logic       drained_boundary;

  always_ff @(posedge clk) begin
    if (!rst_n)
      drained_valid <= 1'b0;
    else
      drained_valid <= drain_end;
  end

  always_ff @(posedge clk) begin
    if (drain_end)
      drained_boundary <= buffer_boundary[drain_buf];
  end

  for (genvar b = 0; b < 2; b++) begin : g_boundary_free
    assign boundary_free[b] = !boundary_busy[b]
                           || (boundary_closed[b] && boundary_issued[b] == boundary_drained[b]);
  end

  assign load_start = matrix_pending && !block_loaded[matrix_half] && !load_wait && matrix_allowed
                   && boundary_free[boundary_next];

  assign bl_valid = load_start;
  assign bl_slot  = matrix_half;
  assign bl_half  = boundary_next;
  assign bl_size  = block_size[matrix_half];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_next <= 1'b0;
      load_wait     <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        boundary_busy[b]    <= 1'b0;
        boundary_closed[b]  <= 1'b0;
        boundary_clean[b]   <= 1'b0;
        boundary_issued[b]  <= 6'd0;
        boundary_drained[b] <= 6'd0;
      end
    end else begin
      if (load_start) begin
        boundary_next <= !boundary_next;
        load_wait     <= 1'b1;
      end else if (bl_done) begin
        load_wait <= 1'b0;
      end

      for (int b = 0; b < 2; b++) begin
        if (load_start && boundary_next == 1'(b)) begin
          boundary_busy[b]    <= 1'b1;
          boundary_closed[b]  <= 1'b0;
          boundary_clean[b]   <= mip_ready;
          boundary_issued[b]  <= 6'd0;
          boundary_drained[b] <= 6'd0;
        end else begin
          if (boundary_busy[b] && boundary_closed[b] && boundary_issued[b] == boundary_drained[b])
            boundary_busy[b] <= 1'b0;
          if (matrix_finish && block_loaded[matrix_half] && block_boundary[matrix_half] == 1'(b))
            boundary_closed[b] <= 1'b1;
          if (!mip_ready)
            boundary_clean[b] <= 1'b0;
          if (matrix_issue && block_boundary[matrix_half] == 1'(b))
            boundary_issued[b] <= boundary_issued[b] + 6'd1;
          if (drained_valid && drained_boundary == 1'(b))
            boundary_drained[b] <= boundary_drained[b] + 6'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Weight write slot
  // ----------------------------------------------------------------

  // The write takes a cycle in which no weight read can fall: no word is
  // issued, and none issued in the last three cycles is still ahead of its
  // read.
  logic [2:0] matrix_recent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrix_recent <= 3'd0;
      wt_we_q       <= 1'b0;
    end else begin
      matrix_recent <= {matrix_recent[1:0], product_issue};
      wt_we_q       <= wb_full && !wt_we_q && !product_issue && matrix_recent == 3'd0;
    end
  end

  assign wt_we   = wt_we_q;
  assign wb_take = wt_we_q;

  // ----------------------------------------------------------------
  // Keep decisions
  // ----------------------------------------------------------------

  // A record per matrix mode opens at its first weight read and closes
  // five cycles after its last beat has left kiln_mip. It is kept only if
  // kiln_mip stayed out of isolation and reset over that whole time, and
  // since the load of its boundary half, which the record takes from the
  // half's clean flag when it opens. The flag stays valid until then,
  // because a half is freed only after the last drain of its block.
  localparam int RECORDS     = 32;
  localparam int OPEN_DELAY  = 4;
  localparam int CLOSE_DELAY = 1 + UP_LATENCY + 5;

  logic [OPEN_DELAY-1:0]  open_line;
  logic [OPEN_DELAY-1:0]  open_boundary;
  logic [CLOSE_DELAY-1:0] close_line;
  logic [RECORDS-1:0]     record_live;
  logic [RECORDS-1:0]     record_dropped;
  logic [4:0]             open_pointer;
  logic [4:0]             close_pointer;
  logic                   record_open;
  logic                   record_close;

  assign record_open  = open_line[OPEN_DELAY-1];
  assign record_close = close_line[CLOSE_DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_line      <= '0;
      open_boundary  <= '0;
      close_line     <= '0;
      record_live    <= '0;
      record_dropped <= '0;
      open_pointer   <= 5'd0;
      close_pointer  <= 5'd0;
      kp_valid       <= 1'b0;
      kp_keep        <= 1'b0;
    end else begin
      open_line     <= {open_line[OPEN_DELAY-2:0], product_first};
      open_boundary <= {open_boundary[OPEN_DELAY-2:0], product_half};
      close_line    <= {close_line[CLOSE_DELAY-2:0], drain_end};

      for (int r = 0; r < RECORDS; r++) begin
        if (record_live[r] && !mip_ready)
          record_dropped[r] <= 1'b1;
      end
      if (record_open) begin
        record_live[open_pointer]    <= 1'b1;
        record_dropped[open_pointer] <= !mip_ready || !boundary_clean[open_boundary[OPEN_DELAY-1]];
        open_pointer                 <= open_pointer + 5'd1;
      end
      if (record_close) begin
        record_live[close_pointer] <= 1'b0;
        close_pointer              <= close_pointer + 5'd1;
      end
      kp_valid <= record_close;
      kp_keep  <= record_close && !record_dropped[close_pointer] && mip_ready;
    end
  end

endmodule
