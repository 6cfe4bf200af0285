// ----------------------------------------------------------------
// kiln_ingest.sv  Sample stream input, tile writes, command queue
// ----------------------------------------------------------------

module kiln_ingest
  import kiln_pkg::CMD_DEPTH;
(
  input  logic         clk,
  input  logic         rst_n,

  // Sample stream
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [1:0]   src_type,
  input  logic [159:0] src_data,

  // Tile writes, to kiln_srcmem
  output logic         tile_wr_en,
  output logic         tile_wr_buf,
  output logic [7:0]   tile_wr_addr,
  output logic [79:0]  tile_wr_even,
  output logic [79:0]  tile_wr_odd,
  output logic [39:0]  tile_wr_column,

  // Neighbor writes, to kiln_nbrmem
  output logic         nbr_wr_req,
  output logic         nbr_wr_sel,
  output logic [6:0]   nbr_wr_addr,
  output logic [63:0]  nbr_wr_data,
  input  logic         nbr_wr_gnt,

  // Block commands, to kiln_sched
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [66:0]  cmd_modes,
  output logic [31:0]  cmd_matrix,
  output logic [3:0]   cmd_x4,
  output logic [3:0]   cmd_y4,
  output logic [1:0]   cmd_size,
  output logic         cmd_last,
  output logic [7:0]   cmd_tag,
  output logic         cmd_buf,

  // Buffer release, from kiln_satd
  input  logic         rel_valid,
  input  logic         rel_buf
);

  localparam logic [1:0] TYPE_SOURCE  = 2'd0;
  localparam logic [1:0] TYPE_TOP     = 2'd1;
  localparam logic [1:0] TYPE_LEFT    = 2'd2;
  localparam logic [1:0] TYPE_COMMAND = 2'd3;

  localparam int CMD_WIDTH      = 119;
  localparam int CMD_PTR_WIDTH  = $clog2(CMD_DEPTH);
  localparam logic [CMD_PTR_WIDTH-1:0] CMD_LAST = CMD_PTR_WIDTH'(CMD_DEPTH - 1);

  // ----------------------------------------------------------------
  // Input register and spare slot
  // ----------------------------------------------------------------

  // src_ready comes from a flop, so a beat that arrives while the
  // input register stalls is parked in the spare slot.
  logic         beat_valid;
  logic [1:0]   beat_type;
  logic [159:0] beat_data;
  logic         spare_valid;
  logic [1:0]   spare_type;
  logic [159:0] spare_data;
  logic         accept;
  logic         beat_fire;
  logic         head_load;
  logic         spare_load;
  logic         slot_ready;

  assign accept     = src_valid && src_ready;
  assign head_load  = !spare_valid && (!beat_valid || beat_fire);
  assign spare_load = !spare_valid && beat_valid && !beat_fire;
  assign slot_ready = spare_valid ? beat_fire : !(spare_load && accept);

  // Command slots
  // Every beat of a tile comes before its commands, and every command
  // before the next tile's beats, so the type of the next beat is known
  // from the count of the tile's beats taken. A command is taken only
  // with a queue entry kept for it, so it never waits in the input
  // register, and the next tile's beats never wait behind it.
  localparam logic [8:0] TILE_BEATS = 9'd274;

  logic [8:0]               tile_beats;
  logic [8:0]               tile_beats_next;
  logic [CMD_PTR_WIDTH:0]   cmd_kept;
  logic                     accept_command;
  logic                     cmd_pop;
  logic                     command_next;
  logic                     command_room;

  assign accept_command = accept && src_type == TYPE_COMMAND;

  always_comb begin
    tile_beats_next = tile_beats;
    if (accept_command && src_data[109]) begin
      tile_beats_next = 9'd0;
    end else if (accept && !accept_command && tile_beats != TILE_BEATS) begin
      tile_beats_next = tile_beats + 9'd1;
    end
  end

  // A queue entry freed in this cycle is counted from the next
  assign command_next = tile_beats_next == TILE_BEATS;
  assign command_room = cmd_kept + (CMD_PTR_WIDTH + 1)'(accept_command) < (CMD_PTR_WIDTH + 1)'(CMD_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_ready   <= 1'b0;
      beat_valid  <= 1'b0;
      spare_valid <= 1'b0;
      tile_beats  <= 9'd0;
      cmd_kept    <= '0;
    end else begin
      src_ready  <= slot_ready && (!command_next || command_room);
      tile_beats <= tile_beats_next;
      cmd_kept   <= cmd_kept + (CMD_PTR_WIDTH + 1)'(accept_command) - (CMD_PTR_WIDTH + 1)'(cmd_pop);

      if (spare_valid) begin
        spare_valid <= !beat_fire;
      end else begin
        spare_valid <= spare_load && accept;
      end

      if (head_load) begin
        beat_valid <= accept;
      end else if (spare_valid && beat_fire) begin
        beat_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      beat_type <= src_type;
      beat_data <= src_data;
    end else if (spare_valid && beat_fire) begin
      beat_type <= spare_type;
      beat_data <= spare_data;
    end

    if (spare_load) begin
      spare_type <= src_type;
      spare_data <= src_data;
    end
  end

  // ----------------------------------------------------------------
  // Beat decode and buffer ownership
  // ----------------------------------------------------------------

  logic       tile_buf;
  logic [1:0] buffer_free;
  logic [7:0] source_count;
  logic [3:0] top_count;
  logic [3:0] left_count;
  logic       nbr_full;
  logic       cmd_full;
  logic       is_source;
  logic       is_line;
  logic       is_command;
  logic       tile_end;

  assign is_source  = beat_type == TYPE_SOURCE;
  assign is_line    = beat_type == TYPE_TOP || beat_type == TYPE_LEFT;
  assign is_command = beat_type == TYPE_COMMAND;

  // A command also waits for the neighbor buffer to drain, so that the
  // gather of its block never reads a line word not yet written.
  assign beat_fire = beat_valid && buffer_free[tile_buf] && (is_source || (!nbr_full && !(is_command && cmd_full)));
  assign tile_end  = beat_fire && is_command && beat_data[109];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_buf     <= 1'b0;
      buffer_free  <= 2'b11;
      source_count <= 8'd0;
      top_count    <= 4'd0;
      left_count   <= 4'd0;
    end else begin
      if (tile_end) begin
        tile_buf     <= !tile_buf;
        source_count <= 8'd0;
        top_count    <= 4'd0;
        left_count   <= 4'd0;
      end else if (beat_fire && is_source) begin
        source_count <= source_count + 8'd1;
      end else if (beat_fire && beat_type == TYPE_TOP) begin
        top_count <= top_count + 4'd1;
      end else if (beat_fire && beat_type == TYPE_LEFT) begin
        left_count <= left_count + 4'd1;
      end

      for (int b = 0; b < 2; b++) begin
        if (tile_end && tile_buf == b[0]) begin
          buffer_free[b] <= 1'b0;
        end else if (rel_valid && rel_buf == b[0]) begin
          buffer_free[b] <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Tile writes
  // ----------------------------------------------------------------

  // Beat k carries groups 2(k mod 4) and 2(k mod 4)+1 of row k div 4,
  // which sit at word 4(k div 4) + (k mod 4) = k of both macros.
  assign tile_wr_en   = beat_fire && is_source;
  assign tile_wr_buf  = tile_buf;
  assign tile_wr_addr = source_count;
  assign tile_wr_even = beat_data[79:0];
  assign tile_wr_odd  = beat_data[159:80];

  // ----------------------------------------------------------------
  // Packed left columns
  // ----------------------------------------------------------------

  // Columns 15, 31 and 47 are the left columns of the 16x16 blocks inside
  // the tile. Each is also written four rows to a word, in bits 119:80 of
  // the odd group word of row 4r+3 (row 4r in the low bits), so that the
  // gather reads such a column with a quarter of the requests. Rows 4r to
  // 4r+2 wait in column_hold.
  logic [1:0] beat_position;
  logic [1:0] beat_row;
  logic [9:0] column_hold [3][3];

  assign beat_position = source_count[1:0];
  assign beat_row      = source_count[3:2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      for (int r = 0; r < 3; r++) begin
        if (tile_wr_en && beat_position == 2'(j) && beat_row == 2'(r))
          column_hold[j][r] <= beat_data[159:150];
      end
    end
  end

  always_comb begin
    tile_wr_column = 40'd0;
    for (int j = 0; j < 3; j++) begin
      if (beat_position == 2'(j))
        tile_wr_column = {beat_data[159:150], column_hold[j][2], column_hold[j][1], column_hold[j][0]};
    end
  end

  // ----------------------------------------------------------------
  // Neighbor beat buffer
  // ----------------------------------------------------------------

  logic         nbr_sel;
  logic         nbr_half;
  logic [3:0]   nbr_beat;
  logic [1:0]   nbr_word;
  logic [159:0] nbr_data;
  logic         nbr_last_word;
  logic [39:0]  nbr_samples;

  // Beat 8 holds T[128] to T[143], so only its first word is kept
  assign nbr_last_word = nbr_beat == 4'd8 ? nbr_word == 2'd0 : nbr_word == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nbr_full <= 1'b0;
    end else if (beat_fire && is_line) begin
      nbr_full <= 1'b1;
    end else if (nbr_wr_gnt && nbr_last_word) begin
      nbr_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fire && is_line) begin
      nbr_sel  <= beat_type == TYPE_LEFT;
      nbr_half <= tile_buf;
      nbr_beat <= beat_type == TYPE_LEFT ? left_count : top_count;
      nbr_word <= 2'd0;
      nbr_data <= beat_data;
    end else if (nbr_wr_gnt) begin
      nbr_word <= nbr_word + 2'd1;
    end
  end

  // Samples 4w+s of a word go to bits 16s+9:16s
  assign nbr_samples = nbr_data[40*nbr_word +: 40];

  assign nbr_wr_req  = nbr_full;
  assign nbr_wr_sel  = nbr_sel;
  assign nbr_wr_addr = {nbr_half, nbr_beat, nbr_word};
  assign nbr_wr_data = {6'd0, nbr_samples[39:30],
                        6'd0, nbr_samples[29:20],
                        6'd0, nbr_samples[19:10],
                        6'd0, nbr_samples[9:0]};

  // ----------------------------------------------------------------
  // Command queue
  // ----------------------------------------------------------------

  logic [CMD_WIDTH-1:0]     cmd_entry [CMD_DEPTH];
  logic [CMD_PTR_WIDTH-1:0] cmd_write_ptr;
  logic [CMD_PTR_WIDTH-1:0] cmd_read_ptr;
  logic [CMD_PTR_WIDTH:0]   cmd_count;
  logic                     cmd_push;
  logic [CMD_WIDTH-1:0]     cmd_head;

  assign cmd_push  = beat_fire && is_command;
  assign cmd_pop   = cmd_valid && cmd_ready;
  assign cmd_full  = cmd_count == CMD_DEPTH[CMD_PTR_WIDTH:0];
  assign cmd_valid = cmd_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_write_ptr <= '0;
      cmd_read_ptr  <= '0;
      cmd_count     <= '0;
    end else begin
      if (cmd_push) begin
        cmd_write_ptr <= cmd_write_ptr == CMD_LAST ? '0 : cmd_write_ptr + 1'b1;
      end
      if (cmd_pop) begin
        cmd_read_ptr <= cmd_read_ptr == CMD_LAST ? '0 : cmd_read_ptr + 1'b1;
      end
      if (cmd_push && !cmd_pop) begin
        cmd_count <= cmd_count + 1'b1;
      end else if (cmd_pop && !cmd_push) begin
        cmd_count <= cmd_count - 1'b1;
      end
    end
  end

  // Entry: buffer, then command bits 117:0
  always_ff @(posedge clk) begin
    if (cmd_push) begin
      cmd_entry[cmd_write_ptr] <= {tile_buf, beat_data[117:0]};
    end
  end

  assign cmd_head   = cmd_entry[cmd_read_ptr];
  assign cmd_modes  = cmd_head[66:0];
  assign cmd_matrix = cmd_head[98:67];
  assign cmd_x4     = cmd_head[102:99];
  assign cmd_y4     = cmd_head[106:103];
  assign cmd_size   = cmd_head[108:107];
  assign cmd_last   = cmd_head[109];
  assign cmd_tag    = cmd_head[117:110];
  assign cmd_buf    = cmd_head[118];

endmodule
