// ----------------------------------------------------------------
// kiln_satd.sv  SATD unit: source fetch, transforms and mode cost
// ----------------------------------------------------------------

module kiln_satd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Mode descriptors
  input  logic        ds_valid,
  output logic        ds_ready,
  input  logic        ds_buf,
  input  logic [3:0]  ds_x4,
  input  logic [3:0]  ds_y4,
  input  logic [1:0]  ds_size,
  input  logic        ds_transposed,
  input  logic        ds_matrix,
  input  logic [6:0]  ds_mode,
  input  logic [7:0]  ds_tag,
  input  logic        ds_last_mode,
  input  logic        ds_last_block,
  input  logic        ds_empty,

  // Prediction beats
  input  logic        arr_valid,
  input  logic [79:0] arr_data,
  output logic        arr_pop,
  input  logic        mip_valid,
  input  logic [79:0] mip_data,
  output logic        mip_pop,

  input  logic [7:0]  lambda,

  // Source read port A, and its request of the next cycle
  output logic        ra_ahead_en,
  output logic        ra_ahead_buf,
  output logic        ra_ahead_odd,
  output logic        ra_en,
  output logic        ra_buf,
  output logic        ra_odd,
  output logic [7:0]  ra_addr,
  input  logic [79:0] ra_data,

  // Tile buffer release
  output logic        rel_valid,
  output logic        rel_buf,

  // Mode costs
  output logic        cs_valid,
  output logic [27:0] cs_cost,
  output logic        cs_matrix,
  output logic [6:0]  cs_mode,
  output logic [7:0]  cs_tag,
  output logic [1:0]  cs_size,
  output logic [3:0]  cs_x4,
  output logic [3:0]  cs_y4,
  output logic        cs_last_mode,
  output logic        cs_empty
);

  typedef struct packed {
    logic       buffer;
    logic [3:0] x4;
    logic [3:0] y4;
    logic [1:0] size;
    logic       transposed;
    logic       matrix;
    logic [6:0] mode;
    logic [7:0] tag;
    logic       last_mode;
    logic       last_block;
    logic       empty;
  } descriptor_t;

  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] size;
    logic [3:0] x4;
    logic [3:0] y4;
    logic       matrix;
    logic [6:0] mode;
    logic       last_mode;
    logic       empty;
  } result_info_t;

  localparam int         DS_DEPTH     = kiln_pkg::DS_DEPTH;
  localparam int         DS_PTR       = $clog2(DS_DEPTH);
  localparam logic [1:0] SIZE_4       = 2'd0;
  localparam logic [1:0] SIZE_8       = 2'd1;
  localparam logic [1:0] SIZE_16      = 2'd2;
  localparam logic [1:0] SIZE_32      = 2'd3;
  localparam logic [1:0] LAST_SLOT    = 2'd2;

  // Mode kinds for the bit estimate
  localparam logic [1:0] KIND_PLANAR  = 2'd0;
  localparam logic [1:0] KIND_DC      = 2'd1;
  localparam logic [1:0] KIND_ANGULAR = 2'd2;
  localparam logic [1:0] KIND_MATRIX  = 2'd3;

  // Cycles from the last beat pop of a descriptor to its cost register:
  // 24 through kiln_satd_xform, one for the descriptor sum, one for the cost.
  localparam int         INFO_DELAY   = 25;

  // ----------------------------------------------------------------
  // Descriptor queue
  // ----------------------------------------------------------------

  // Three pointers walk the queue: write, fetch (source reads) and
  // consume (beats). An entry is freed when its last beat is popped.

  descriptor_t       queue [DS_DEPTH];

  // Each side reads only some fields of its entry
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t       fetch_entry;
  descriptor_t       consume_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DS_PTR:0]   write_ptr;
  logic [DS_PTR:0]   fetch_ptr;
  logic [DS_PTR:0]   consume_ptr;
  logic              ds_push;
  logic              fetch_done;
  logic              consume_done;

  assign ds_ready = !(write_ptr[DS_PTR] != consume_ptr[DS_PTR]
                      && write_ptr[DS_PTR-1:0] == consume_ptr[DS_PTR-1:0]);
  assign ds_push  = ds_valid && ds_ready;

  // One clock gate per entry
  for (genvar k = 0; k < DS_DEPTH; k++) begin : entry
    logic        entry_clk;
    descriptor_t stored;

    kiln_clock_gate entry_gate (
      .clk         (clk),
      .enable      (ds_push && write_ptr[DS_PTR-1:0] == DS_PTR'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= '{
        buffer:     ds_buf,
        x4:         ds_x4,
        y4:         ds_y4,
        size:       ds_size,
        transposed: ds_transposed,
        matrix:     ds_matrix,
        mode:       ds_mode,
        tag:        ds_tag,
        last_mode:  ds_last_mode,
        last_block: ds_last_block,
        empty:      ds_empty
      };
    end

    assign queue[k] = stored;
  end

  // The read sides also keep one-hot copies of their pointers, so that an
  // entry is selected without a decoder in the consume and fetch paths.
  logic [DS_DEPTH-1:0] fetch_select;
  logic [DS_DEPTH-1:0] consume_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr      <= '0;
      fetch_ptr      <= '0;
      consume_ptr    <= '0;
      fetch_select   <= DS_DEPTH'(1);
      consume_select <= DS_DEPTH'(1);
    end else begin
      if (ds_push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (fetch_done) begin
        fetch_ptr    <= fetch_ptr + 1'b1;
        fetch_select <= {fetch_select[DS_DEPTH-2:0], fetch_select[DS_DEPTH-1]};
      end
      if (consume_done) begin
        consume_ptr    <= consume_ptr + 1'b1;
        consume_select <= {consume_select[DS_DEPTH-2:0], consume_select[DS_DEPTH-1]};
      end
    end
  end

  always_comb begin
    fetch_entry   = '0;
    consume_entry = '0;
    for (int k = 0; k < DS_DEPTH; k++) begin
      fetch_entry   = fetch_entry | (queue[k] & {$bits(descriptor_t){fetch_select[k]}});
      consume_entry = consume_entry | (queue[k] & {$bits(descriptor_t){consume_select[k]}});
    end
  end

  // ----------------------------------------------------------------
  // Source slots
  // ----------------------------------------------------------------

  // Slots are filled and used in ring order. busy covers the time from the
  // first read to the last beat, ready the time after the last row landed.

  logic [2:0] slot_busy;
  logic [2:0] slot_ready;
  logic [1:0] fill_slot;
  logic [1:0] use_slot;
  logic       fill_start;
  logic       fill_end;
  logic       land_end;
  logic [1:0] land_slot;
  logic       use_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy  <= '0;
      slot_ready <= '0;
      fill_slot  <= '0;
      use_slot   <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (fill_start && fill_slot == 2'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if (use_end && use_slot == 2'(s)) begin
          slot_busy[s] <= 1'b0;
        end
        if (land_end && land_slot == 2'(s)) begin
          slot_ready[s] <= 1'b1;
        end else if (use_end && use_slot == 2'(s)) begin
          slot_ready[s] <= 1'b0;
        end
      end
      if (fill_end) begin
        fill_slot <= (fill_slot == LAST_SLOT) ? 2'd0 : fill_slot + 1'b1;
      end
      if (use_end) begin
        use_slot <= (use_slot == LAST_SLOT) ? 2'd0 : use_slot + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Source fetch
  // ----------------------------------------------------------------

  // A 16x16 or 32x32 mode reads each of its sub-blocks into a slot. A 4x4
  // or 8x8 block is read once, at its first descriptor, and its slot stays
  // until the block's last descriptor has been consumed.

  logic        fetch_pending;
  logic        fetch_in_block;
  logic [3:0]  fetch_sub;
  logic [2:0]  fetch_row;
  logic        fetch_small;
  logic        fetch_needs_read;
  logic        fetch_issue;
  logic        fetch_skip;
  logic [2:0]  fetch_row_last;
  logic [3:0]  fetch_sub_last;
  logic        fetch_release;
  logic [1:0]  sub_col;
  logic [1:0]  sub_row;
  logic [2:0]  fetch_group;
  logic [5:0]  fetch_line;

  assign fetch_pending    = fetch_ptr != write_ptr;
  assign fetch_small      = !fetch_entry.size[1];
  assign fetch_needs_read = fetch_pending && !fetch_entry.empty
                            && !(fetch_small && fetch_in_block);
  assign fetch_issue      = fetch_needs_read && (fetch_row != 3'd0 || !slot_busy[fill_slot]);
  assign fetch_skip       = fetch_pending && !fetch_needs_read;

  always_comb begin
    case (fetch_entry.size)
      SIZE_4:  fetch_row_last = 3'd3;
      default: fetch_row_last = 3'd7;
    endcase
    case (fetch_entry.size)
      SIZE_32: fetch_sub_last = 4'd15;
      SIZE_16: fetch_sub_last = 4'd3;
      default: fetch_sub_last = 4'd0;
    endcase
  end

  assign fill_start = fetch_issue && fetch_row == 3'd0;
  assign fill_end   = fetch_issue && fetch_row == fetch_row_last;
  assign fetch_done = fetch_skip || (fill_end && fetch_sub == fetch_sub_last);

  // The tile buffer is released once the reads of its last descriptor are
  // issued, marked on that read so that it leaves with the data.
  assign fetch_release = fetch_done && fetch_entry.last_block
                         && (fetch_entry.last_mode || fetch_entry.empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_in_block <= 1'b0;
      fetch_sub      <= '0;
      fetch_row      <= '0;
    end else begin
      if (fetch_issue) begin
        if (fetch_row == fetch_row_last) begin
          fetch_row <= '0;
          fetch_sub <= (fetch_sub == fetch_sub_last) ? 4'd0 : fetch_sub + 1'b1;
        end else begin
          fetch_row <= fetch_row + 1'b1;
        end
      end
      if (fetch_done) begin
        fetch_in_block <= fetch_small && !fetch_entry.empty && !fetch_entry.last_mode;
      end
    end
  end

  // Sub-block position, exchanged for a transposed mode
  always_comb begin
    if (fetch_entry.size == SIZE_32) begin
      sub_col = fetch_sub[1:0];
      sub_row = fetch_sub[3:2];
    end else begin
      sub_col = {1'b0, fetch_sub[0]};
      sub_row = {1'b0, fetch_sub[1]};
    end
    if (fetch_entry.transposed) begin
      fetch_group = fetch_entry.x4[3:1] + 3'(sub_row);
      fetch_line  = {fetch_entry.y4, 2'b00} + {1'b0, sub_col, 3'b000} + 6'(fetch_row);
    end else begin
      fetch_group = fetch_entry.x4[3:1] + 3'(sub_col);
      fetch_line  = {fetch_entry.y4, 2'b00} + {1'b0, sub_row, 3'b000} + 6'(fetch_row);
    end
  end

  // Read port A, two registers. The first tells kiln_refgen a cycle
  // ahead which macro port A takes, so that the gather can keep off it.
  logic [7:0] ra_ahead_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ra_ahead_en <= 1'b0;
      ra_en       <= 1'b0;
    end else begin
      ra_ahead_en <= fetch_issue;
      ra_en       <= ra_ahead_en;
    end
    ra_ahead_buf  <= fetch_entry.buffer;
    ra_ahead_odd  <= fetch_group[0];
    ra_ahead_addr <= {fetch_line, fetch_group[2:1]};
    ra_buf        <= ra_ahead_buf;
    ra_odd        <= ra_ahead_odd;
    ra_addr       <= ra_ahead_addr;
  end

  // Read tracking, two stages for the port registers and three for the
  // macro
  localparam int TRACK = kiln_pkg::SRC_READ_LATENCY + 2;

  logic [TRACK-1:0] track_valid;
  logic [TRACK-1:0] track_release;
  logic [TRACK-1:0] track_buffer;
  logic [TRACK-1:0] track_small;
  logic [TRACK-1:0] track_upper;
  logic [TRACK-1:0] track_end;
  logic [1:0]       track_slot [TRACK];
  logic [2:0]       track_row [TRACK];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid   <= '0;
      track_release <= '0;
    end else begin
      track_valid   <= {track_valid[TRACK-2:0], fetch_issue};
      track_release <= {track_release[TRACK-2:0], fetch_release};
    end
    track_buffer <= {track_buffer[TRACK-2:0], fetch_entry.buffer};
    track_small  <= {track_small[TRACK-2:0], fetch_entry.size == SIZE_4};
    track_upper  <= {track_upper[TRACK-2:0], fetch_entry.x4[0]};
    track_end    <= {track_end[TRACK-2:0], fetch_row == fetch_row_last};
    track_slot[0] <= fill_slot;
    track_row[0]  <= fetch_row;
    for (int k = 1; k < TRACK; k++) begin
      track_slot[k] <= track_slot[k-1];
      track_row[k]  <= track_row[k-1];
    end
  end

  assign land_end  = track_valid[TRACK-1] && track_end[TRACK-1];
  assign land_slot = track_slot[TRACK-1];
  assign rel_valid = track_release[TRACK-1];
  assign rel_buf   = track_buffer[TRACK-1];

  // ----------------------------------------------------------------
  // Beat queues and source buffers
  // ----------------------------------------------------------------

  logic        array_pop;
  logic        matrix_pop;
  logic        array_nonempty;
  logic        matrix_nonempty;
  logic [79:0] array_head;
  logic [79:0] matrix_head;
  logic [79:0] beat_source;

  kiln_satd_beatq #(
    .DEPTH     (kiln_pkg::ARR_FIFO_DEPTH)
  ) u_array_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (arr_valid),
    .push_data (arr_data),
    .pop       (array_pop),
    .nonempty  (array_nonempty),
    .head_data (array_head)
  );

  kiln_satd_beatq #(
    .DEPTH     (kiln_pkg::MIP_FIFO_DEPTH)
  ) u_matrix_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (mip_valid),
    .push_data (mip_data),
    .pop       (matrix_pop),
    .nonempty  (matrix_nonempty),
    .head_data (matrix_head)
  );

  logic [6:0]  consume_beat;

  kiln_satd_srcbuf u_source (
    .clk           (clk),
    .scan_en       (scan_en),
    .wr_en         (track_valid[TRACK-1]),
    .wr_slot       (track_slot[TRACK-1]),
    .wr_row        (track_row[TRACK-1]),
    .wr_small      (track_small[TRACK-1]),
    .wr_upper      (track_upper[TRACK-1]),
    .wr_data       (ra_data),
    .rd_slot       (use_slot),
    .rd_small      (consume_entry.size == SIZE_4),
    .rd_transposed (consume_entry.transposed),
    .rd_beat       (consume_beat[2:0]),
    .rd_source     (beat_source)
  );

  // ----------------------------------------------------------------
  // Beat consumption
  // ----------------------------------------------------------------

  logic       consume_pending;
  logic       consume_pop;
  logic       consume_skip;
  logic       consume_last_beat;
  logic [6:0] consume_beat_last;

  assign consume_pending = consume_ptr != write_ptr;
  assign consume_skip    = consume_pending && consume_entry.empty;
  assign consume_pop     = consume_pending && !consume_entry.empty && slot_ready[use_slot]
                           && (consume_entry.matrix ? matrix_nonempty : array_nonempty);

  always_comb begin
    case (consume_entry.size)
      SIZE_4:  consume_beat_last = 7'd1;
      SIZE_8:  consume_beat_last = 7'd7;
      SIZE_16: consume_beat_last = 7'd31;
      default: consume_beat_last = 7'd127;
    endcase
  end

  assign consume_last_beat = consume_beat == consume_beat_last;
  assign consume_done      = consume_skip || (consume_pop && consume_last_beat);
  assign array_pop         = consume_pop && !consume_entry.matrix;
  assign matrix_pop        = consume_pop && consume_entry.matrix;

  always_comb begin
    if (consume_entry.size[1]) begin
      use_end = consume_pop && consume_beat[2:0] == 3'd7;
    end else begin
      use_end = consume_pop && consume_last_beat && consume_entry.last_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consume_beat <= '0;
      arr_pop      <= 1'b0;
      mip_pop      <= 1'b0;
    end else begin
      if (consume_pop) begin
        consume_beat <= consume_last_beat ? 7'd0 : consume_beat + 1'b1;
      end
      arr_pop <= array_pop;
      mip_pop <= matrix_pop;
    end
  end

  // ----------------------------------------------------------------
  // Transforms
  // ----------------------------------------------------------------

  logic        sub_valid;
  logic [19:0] sub_satd;
  logic        sub_desc_last;

  kiln_satd_xform u_xform (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (consume_pop),
    .in_pred       (consume_entry.matrix ? matrix_head : array_head),
    .in_source     (beat_source),
    .in_small      (consume_entry.size == SIZE_4),
    .in_row        (consume_beat[2:0]),
    .in_desc_last  (consume_last_beat),
    .sub_valid     (sub_valid),
    .sub_satd      (sub_satd),
    .sub_desc_last (sub_desc_last)
  );

  // ----------------------------------------------------------------
  // Descriptor fields, delayed to the cost
  // ----------------------------------------------------------------

  logic               info_valid [INFO_DELAY];
  result_info_t       info [INFO_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < INFO_DELAY; k++) begin
        info_valid[k] <= 1'b0;
      end
    end else begin
      info_valid[0] <= consume_done;
      for (int k = 1; k < INFO_DELAY; k++) begin
        info_valid[k] <= info_valid[k-1];
      end
    end
    info[0] <= '{
      tag:       consume_entry.tag,
      size:      consume_entry.size,
      x4:        consume_entry.x4,
      y4:        consume_entry.y4,
      matrix:    consume_entry.matrix,
      mode:      consume_entry.mode,
      last_mode: consume_entry.last_mode,
      empty:     consume_entry.empty
    };
    for (int k = 1; k < INFO_DELAY; k++) begin
      info[k] <= info[k-1];
    end
  end

  // ----------------------------------------------------------------
  // Descriptor sum and cost
  // ----------------------------------------------------------------

  logic [23:0] desc_sum;
  logic [23:0] satd_total;
  logic [8:0]  bit_cost [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_sum    <= '0;
    end else begin
      if (sub_valid) begin
        desc_sum <= sub_desc_last ? 24'd0 : desc_sum + 24'(sub_satd);
      end
    end
    satd_total <= desc_sum + 24'(sub_satd);
  end

  // Mode-bit cost by kind, from the LAMBDA register
  always_ff @(posedge clk) begin
    bit_cost[KIND_PLANAR]  <= 9'({2'b00, lambda, 1'b0} >> 2);
    bit_cost[KIND_DC]      <= 9'(({2'b00, lambda, 1'b0} + {3'b000, lambda}) >> 2);
    bit_cost[KIND_ANGULAR] <= 9'(({1'b0, lambda, 2'b00} + {2'b00, lambda, 1'b0}) >> 2);
    bit_cost[KIND_MATRIX]  <= 9'(({1'b0, lambda, 2'b00} + {3'b000, lambda}) >> 2);
  end

  // Mode kind, decoded where the bit cost is selected
  logic [1:0]   out_kind;
  logic [8:0]   out_bit_cost;

  always_comb begin
    if (info[INFO_DELAY-2].matrix) begin
      out_kind = KIND_MATRIX;
    end else if (info[INFO_DELAY-2].mode == 7'd0) begin
      out_kind = KIND_PLANAR;
    end else if (info[INFO_DELAY-2].mode == 7'd1) begin
      out_kind = KIND_DC;
    end else begin
      out_kind = KIND_ANGULAR;
    end
  end

  always_ff @(posedge clk) begin
    out_bit_cost <= bit_cost[out_kind];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_valid <= 1'b0;
    end else begin
      cs_valid <= info_valid[INFO_DELAY-1];
    end
    if (info[INFO_DELAY-1].empty) begin
      cs_cost <= '0;
    end else begin
      cs_cost <= 28'(satd_total) + 28'(out_bit_cost);
    end
    cs_matrix    <= info[INFO_DELAY-1].matrix;
    cs_mode      <= info[INFO_DELAY-1].mode;
    cs_tag       <= info[INFO_DELAY-1].tag;
    cs_size      <= info[INFO_DELAY-1].size;
    cs_x4        <= info[INFO_DELAY-1].x4;
    cs_y4        <= info[INFO_DELAY-1].y4;
    cs_last_mode <= info[INFO_DELAY-1].last_mode;
    cs_empty     <= info[INFO_DELAY-1].empty;
  end

endmodule
