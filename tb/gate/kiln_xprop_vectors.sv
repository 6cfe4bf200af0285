// ----------------------------------------------------------------
// kiln_xprop_vectors.sv  Vectors for the four-state kiln_mip runs
// ----------------------------------------------------------------

module kiln_xprop_vectors;

  import kiln_model::*;

  localparam int BEAT_SOURCE  = 0;
  localparam int BEAT_TOP     = 1;
  localparam int BEAT_LEFT    = 2;
  localparam int BEAT_COMMAND = 3;


  string       directory = ".";
  string       run_name  = "isolated";
  int          seed      = 1;
  int          stream_file;
  int          register_file;
  int          record_file;
  int          blocks    = 0;
  int          beats     = 0;
  int          records   = 0;
  int          tag       = 0;
  int          lambda    = 16;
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
    beats++;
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

  // keep selects the matrix modes that the records rank: none while
  // kiln_mip is isolated, every requested one while it runs
  function automatic void send_block(kiln_tile tile, int size_code, int x4, int y4, int modes [$],
                                     int matrix [$], bit last, bit keep = 1'b0);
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

    result = new(tile, weights, command, lambda, keep);
    result.records(keep ? '1 : '0, record);
    for (int r = 0; r < 3; r++) begin
      $fdisplay(record_file, "%016h", record[r]);
    end
    records += 3;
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

  // Reads until the masked value matches, at most tries times
  function automatic void poll_register(int address, logic [31:0] expected, logic [31:0] mask, int tries);
    $fdisplay(register_file, "u %0h %08h %08h %0d", address, expected, mask, tries);
  endfunction

  // Streams every beat and record written so far
  function automatic void stream();
    $fdisplay(register_file, "s %0d %0d", beats, records);
  endfunction

  function automatic void wait_cycles(int count);
    $fdisplay(register_file, "c %0d", count);
  endfunction

  function automatic void set_isolation_pin(bit value);
    $fdisplay(register_file, "i %0d", value);
  endfunction

  function automatic void set_supply(bit on);
    $fdisplay(register_file, "p %0d", on);
  endfunction

  function automatic void randomize_words(int first, int count);
    for (int a = first; a < first + count; a++) begin
      for (int j = 0; j < 32; j++) begin
        weights.weight[a][j] = noise(14);
      end
    end
  endfunction

  // Weight words as software writes them, eight parts each
  function automatic void load_words(int first, int count);
    logic [255:0] word;
    write_register(4, 32'(first));
    for (int a = first; a < first + count; a++) begin
      word = weights.word(a);
      for (int part = 0; part < 8; part++) begin
        write_register(5, word[32 * part +: 32]);
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  // ----------------------------------------------------------------
  // Isolated throughout
  // ----------------------------------------------------------------

  // Matrix modes stay requested, so that the run also shows that the
  // scheduler skips them while kiln_mip is isolated.
  task automatic isolated_run();
    kiln_tile tile;

    // STATUS while isolated: WEIGHTS_LOST, MIP_ISOLATED, MIP_RESET set,
    // write buffer empty
    read_register(0, 32'h4b52_4d01, 32'hffff_ffff);
    read_register(2, 32'h0000_0007, 32'h0000_000f);
    lambda = 20;
    write_register(3, 32'(lambda));
    read_register(3, 32'(lambda), 32'h0000_00ff);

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
    stream();

    read_register(6, 32'(blocks), 32'hffff_ffff);
    read_register(2, 32'h0000_0007, 32'h0000_000f);
  endtask

  // ----------------------------------------------------------------
  // VDD_MIP off and on again
  // ----------------------------------------------------------------

  // Words 0 to 3 hold 4x4 matrices 0 and 1, words 32 to 35 the 8x8
  // matrix 0 and words 64 to 79 the 16x16 matrix 0. Only those are
  // loaded, to keep the gate-level run short.
  task automatic matrix_blocks(kiln_tile tile, bit keep);
    send_block(tile, 0, 0, 0, '{1}, '{0, 1, 16, 17}, 0, keep);
    send_block(tile, 1, 2, 4, '{}, '{0, 8}, 0, keep);
    send_block(tile, 2, 8, 4, '{1}, '{0, 6}, 0, keep);
    send_block(tile, 0, 9, 15, '{26}, '{0, 1, 16, 17}, 0, keep);
    send_block(tile, 1, 14, 14, '{1, 34}, '{0, 8}, 1, keep);
  endtask

  // New weight values, loaded as software does after power-up
  task automatic reload();
    randomize_words(0, 4);
    randomize_words(32, 4);
    randomize_words(64, 16);
    write_register(2, 32'h0000_0001);
    load_words(0, 4);
    load_words(32, 4);
    load_words(64, 16);
    write_register(1, 32'h0000_0003);
    read_register(1, 32'h0000_0003, 32'h0000_0003);
    read_register(2, 32'h0000_0000, 32'h0000_000f);
  endtask

  // The pin is released after reset, the weights loaded and matrix modes
  // run. kiln_mip is then isolated and its supply switched off, so every
  // output is unknown and the weights are lost, while blocks run on
  // angular modes. After power-up with the pin still low, the pin is
  // released, MIP_RESET polled, new weights loaded and matrix modes run
  // again.
  task automatic power_cycle_run();
    kiln_tile tile;

    lambda = 8;
    write_register(3, 32'(lambda));
    set_isolation_pin(1);
    poll_register(2, 32'h0000_0001, 32'h0000_0007, 20);
    reload();
    tile = new_tile(1);
    send_tile(tile);
    matrix_blocks(tile, 1);
    stream();

    // Isolate, then switch the supply off
    set_isolation_pin(0);
    wait_cycles(8);
    set_supply(0);
    poll_register(2, 32'h0000_0007, 32'h0000_0007, 20);
    read_register(1, 32'h0000_0001, 32'h0000_0003);

    // Writes while off have no effect
    write_register(2, 32'h0000_0001);
    load_words(0, 1);
    write_register(1, 32'h0000_0003);
    read_register(1, 32'h0000_0001, 32'h0000_0003);
    read_register(2, 32'h0000_0007, 32'h0000_0007);

    tile = new_tile(0);
    send_tile(tile);
    matrix_blocks(tile, 0);
    stream();

    // Power-up with the pin low for some cycles of clk, then release
    set_supply(1);
    wait_cycles(16);
    set_isolation_pin(1);
    poll_register(2, 32'h0000_0001, 32'h0000_0007, 20);
    read_register(1, 32'h0000_0001, 32'h0000_0003);
    reload();
    tile = new_tile(1);
    send_tile(tile);
    send_block(tile, 0, 4, 8, '{0, 50}, '{0, 1, 16, 17}, 0, 1);
    matrix_blocks(tile, 1);
    stream();

    read_register(6, 32'(blocks), 32'hffff_ffff);
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    void'($value$plusargs("out=%s", directory));
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    weights       = new();
    stream_file   = $fopen({directory, "/stream.txt"}, "w");
    register_file = $fopen({directory, "/registers.txt"}, "w");
    record_file   = $fopen({directory, "/records.txt"}, "w");
    if (stream_file == 0 || register_file == 0 || record_file == 0) begin
      $fatal(1, "cannot write vectors to %s", directory);
    end

    case (run_name)
      "isolated":    isolated_run();
      "power_cycle": power_cycle_run();
      default:       $fatal(1, "unknown run %s", run_name);
    endcase

    $fclose(stream_file);
    $fclose(register_file);
    $fclose(record_file);
    $display("vectors: run %s, %0d blocks, %0d beats, %0d records, seed %0d, in %s", run_name, blocks, beats,
             records, seed, directory);
    $finish(0);
  end

endmodule
