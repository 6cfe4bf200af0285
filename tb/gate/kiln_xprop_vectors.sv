// ----------------------------------------------------------------
// kiln_xprop_vectors.sv  Vectors for the isolated gate-level run
// ----------------------------------------------------------------

module kiln_xprop_vectors;

  import kiln_model::*;

  localparam int BEAT_SOURCE  = 0;
  localparam int BEAT_TOP     = 1;
  localparam int BEAT_LEFT    = 2;
  localparam int BEAT_COMMAND = 3;

  localparam int LAMBDA = 20;

  string       directory = ".";
  int          seed      = 1;
  int          stream_file;
  int          register_file;
  int          record_file;
  int          blocks    = 0;
  int          tag       = 0;
  kiln_weights weights;

  // ----------------------------------------------------------------
  // Tiles
  // ----------------------------------------------------------------

  function automatic int noise(int span);
    return int'($urandom_range(2 * span)) - span;
  endfunction

  function automatic int clip(int value);
    return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
  endfunction

  // Style 0 directional stripes, 1 smooth planes with noise
  function automatic kiln_tile new_tile(int style);
    kiln_tile tile    = new();
    int       base    = $urandom_range(800, 200);
    int       slope_u = noise(12);
    int       slope_v = noise(12);
    int       dx      = noise(7);
    int       dy      = noise(7);
    int       low     = $urandom_range(400);
    int       high    = $urandom_range(1023, 600);
    int       period  = $urandom_range(12, 3);
    int       value;
    for (int v = -1; v < 64; v++) begin
      for (int u = -1; u < 128; u++) begin
        if (v == -1 || u == -1 || u < 64) begin
          if (style == 0) begin
            value = clip(((((u * dx + v * dy + 4096) / period) % 2) != 0 ? high : low) + noise(40));
          end else begin
            value = clip(base + (slope_u * u) / 4 + (slope_v * v) / 4 + noise(10));
          end
          if (v == -1) begin
            tile.top[u + 1] = value;
          end else if (u == -1) begin
            tile.left[v + 1] = value;
          end else begin
            tile.source[v][u] = value;
          end
        end
      end
    end
    for (int j = 65; j < 129; j++) begin
      tile.left[j] = clip(tile.left[64] + noise(20));
    end
    tile.left[0] = tile.top[0];
    return tile;
  endfunction

  // ----------------------------------------------------------------
  // Stream beats and expected records
  // ----------------------------------------------------------------

  function automatic void put_beat(int kind, logic [159:0] data);
    $fdisplay(stream_file, "%0d %040h", kind, data);
  endfunction

  // Source rows and neighbor lines interleaved, one line beat after
  // every sixteen source beats
  function automatic void send_tile(kiln_tile tile);
    logic [159:0] beat;
    int           line = 0;
    for (int k = 0; k < 256; k++) begin
      for (int i = 0; i < 16; i++) begin
        beat[10 * i +: 10] = 10'(tile.source[k / 4][16 * (k % 4) + i]);
      end
      put_beat(BEAT_SOURCE, beat);
      if (k % 16 == 15 && line < 18) begin
        for (int i = 0; i < 16; i++) begin
          int index = 16 * (line / 2) + i;
          beat[10 * i +: 10] = (index > 128) ? 10'd0 : 10'((line % 2 == 0) ? tile.top[index] : tile.left[index]);
        end
        put_beat((line % 2 == 0) ? BEAT_TOP : BEAT_LEFT, beat);
        line++;
      end
    end
    while (line < 18) begin
      for (int i = 0; i < 16; i++) begin
        int index = 16 * (line / 2) + i;
        beat[10 * i +: 10] = (index > 128) ? 10'd0 : 10'((line % 2 == 0) ? tile.top[index] : tile.left[index]);
      end
      put_beat((line % 2 == 0) ? BEAT_TOP : BEAT_LEFT, beat);
      line++;
    end
  endfunction

  // Matrix modes stay requested, so that the run also shows that the
  // scheduler skips them while kiln_mip is isolated.
  function automatic void send_block(kiln_tile tile, int size_code, int x4, int y4, int modes [$],
                                     int matrix [$], bit last);
    logic [159:0] command = '0;
    logic [63:0]  record [3];
    kiln_result   result;
    foreach (modes[i]) begin
      command[modes[i]] = 1'b1;
    end
    foreach (matrix[i]) begin
      command[67 + matrix[i]] = 1'b1;
    end
    command[102:99]  = 4'(x4);
    command[106:103] = 4'(y4);
    command[108:107] = 2'(size_code);
    command[109]     = last;
    command[117:110] = 8'(tag);
    tag++;
    put_beat(BEAT_COMMAND, command);

    result = new(tile, weights, command, LAMBDA, 1'b0);
    result.records('0, record);
    for (int r = 0; r < 3; r++) begin
      $fdisplay(record_file, "%016h", record[r]);
    end
    blocks++;
  endfunction

  // ----------------------------------------------------------------
  // Register accesses
  // ----------------------------------------------------------------

  function automatic void write_register(int address, logic [31:0] data);
    $fdisplay(register_file, "w %0h %08h", address, data);
  endfunction

  function automatic void read_register(int address, logic [31:0] expected, logic [31:0] mask);
    $fdisplay(register_file, "r %0h %08h %08h", address, expected, mask);
  endfunction

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    kiln_tile tile;

    void'($value$plusargs("out=%s", directory));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    weights       = new();
    stream_file   = $fopen({directory, "/stream.txt"}, "w");
    register_file = $fopen({directory, "/registers.txt"}, "w");
    record_file   = $fopen({directory, "/records.txt"}, "w");
    if (stream_file == 0 || register_file == 0 || record_file == 0) begin
      $fatal(1, "cannot write vectors to %s", directory);
    end

    // STATUS while isolated: WEIGHTS_LOST, MIP_ISOLATED, MIP_RESET set,
    // write buffer empty
    read_register(0, 32'h4b52_4d01, 32'hffff_ffff);
    read_register(2, 32'h0000_0007, 32'h0000_000f);
    write_register(3, 32'(LAMBDA));
    read_register(3, 32'(LAMBDA), 32'h0000_00ff);

    // Weight writes and WEIGHTS_READY are ignored while kiln_mip is in
    // reset, and WEIGHTS_LOST cannot be cleared
    write_register(2, 32'h0000_0001);
    write_register(4, 32'h0000_0005);
    for (int part = 0; part < 8; part++) begin
      write_register(5, {$urandom});
    end
    read_register(4, 32'h0000_0005, 32'h0000_00ff);
    write_register(1, 32'h0000_0003);
    read_register(1, 32'h0000_0001, 32'h0000_0003);
    read_register(2, 32'h0000_0007, 32'h0000_000f);

    $fdisplay(register_file, "s");

    // Tile 0, every size below 32x32, matrix modes requested on some
    tile = new_tile(0);
    send_tile(tile);
    send_block(tile, 0, 0, 0, '{0, 1, 18, 40, 50}, '{0, 5, 17}, 0);
    send_block(tile, 0, 15, 2, '{2, 10, 34, 58, 66}, '{}, 0);
    send_block(tile, 1, 2, 4, '{0, 1, 2, 19, 34, 49, 66}, '{}, 0);
    send_block(tile, 2, 4, 8, '{0, 1, 18, 26, 42, 50, 60}, '{0, 6}, 0);
    send_block(tile, 1, 14, 14, '{}, '{1, 2}, 0);
    send_block(tile, 1, 6, 0, '{0, 1, 2, 18, 50, 66}, '{}, 0);
    send_block(tile, 0, 9, 15, '{0, 1, 3, 33, 35, 65}, '{}, 1);

    // Tile 1, into the other buffer
    tile = new_tile(1);
    send_tile(tile);
    send_block(tile, 2, 12, 0, '{0, 1, 2, 22, 46, 66}, '{3}, 0);
    send_block(tile, 1, 0, 6, '{0, 1, 14, 27, 41, 54}, '{}, 0);
    send_block(tile, 0, 5, 11, '{0, 1, 18, 29, 50, 63}, '{8}, 0);
    send_block(tile, 2, 0, 12, '{0, 1, 2, 8, 14, 20, 26, 32, 38, 44, 50, 56, 62}, '{}, 0);
    send_block(tile, 2, 8, 12, '{0, 1, 18, 34, 50}, '{}, 1);

    read_register(6, 32'(blocks), 32'hffff_ffff);
    read_register(2, 32'h0000_0007, 32'h0000_000f);

    $fclose(stream_file);
    $fclose(register_file);
    $fclose(record_file);
    $display("vectors: %0d blocks, seed %0d, in %s", blocks, seed, directory);
    $finish(0);
  end

endmodule
