// ----------------------------------------------------------------
// kiln_xprop_tb.v  Four-state runs with kiln_mip unknown
// ----------------------------------------------------------------

`timescale 1ns/1ps

module kiln_xprop_tb;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  reg          clk;
  reg          rst_n;
  reg          reg_clk;
  reg          reg_rst_n;
  reg          src_valid;
  wire         src_ready;
  reg  [1:0]   src_type;
  reg  [159:0] src_data;
  wire         cand_valid;
  reg          cand_ready;
  wire [63:0]  cand_data;
  reg          reg_req;
  reg          reg_we;
  reg  [3:0]   reg_addr;
  reg  [31:0]  reg_wdata;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  reg          pwr_mip_iso_n;
  reg          scan_en;
  reg  [16:0]  scan_in;
  wire [16:0]  scan_out;

  kiln_rmd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_type      (src_type),
    .src_data      (src_data),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_data     (cand_data),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .pwr_mip_iso_n (pwr_mip_iso_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clamp outputs by instance, written from the netlist by the run
  // script: CLAMP_BITS, clamp_q and the task show_clamp
  `include "kiln_xprop_clamps.vh"

  // Tasks supply_off and supply_on, written by the run script for the
  // kiln_mip that the run links
  `include "kiln_xprop_supply.vh"

  // Inputs of the isolated partition, watched for activity only
  wire [1:0]   mip_control = {dut.u_mip.rst_n, dut.u_mip.scan_en};
  wire [463:0] mip_inputs  = {dut.u_mip.bd_we, dut.u_mip.bd_half, dut.u_mip.bd_side, dut.u_mip.bd_group,
                              dut.u_mip.bd_size, dut.u_mip.bd_data, dut.u_mip.pv_half, dut.u_mip.pv_transposed,
                              dut.u_mip.wt_we, dut.u_mip.wt_waddr, dut.u_mip.wt_wdata, dut.u_mip.wt_re,
                              dut.u_mip.wt_raddr, dut.u_mip.rd_we, dut.u_mip.rd_buf, dut.u_mip.rd_word,
                              dut.u_mip.rd_half, dut.u_mip.rd_size, dut.u_mip.rd_transposed, dut.u_mip.rd_data,
                              dut.u_mip.up_en, dut.u_mip.up_buf, dut.u_mip.up_beat, dut.u_mip.scan_in};

  // ----------------------------------------------------------------
  // Limits
  // ----------------------------------------------------------------

  localparam integer MAX_BEATS        = 4096;
  localparam integer MAX_RECORDS      = 1024;
  localparam integer REG_ACCESS_BOUND = 40;
  localparam integer DRAIN_BOUND      = 60000;
  localparam integer QUIET_CYCLES     = 200;
  localparam integer SHOWN_ERRORS     = 20;
  localparam integer STOP_ERRORS      = 200;

  // ----------------------------------------------------------------
  // Clocks and run state
  // ----------------------------------------------------------------

  // clk rises at k + 0.5 ns. reg_clk runs at 10 ns with an offset, so
  // that its edges never meet those of clk.
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  integer cycle         = 0;
  integer errors        = 0;
  integer clamp_checks  = 0;
  integer port_checks   = 0;
  integer limit_ns      = 200000;
  reg     ports_live    = 1'b0;
  reg     reg_live      = 1'b0;
  reg     streaming     = 1'b0;
  reg     beat_taken    = 1'b0;
  integer beat_index    = 0;
  integer beat_limit    = 0;
  integer record_index  = 0;
  integer record_errors = 0;
  integer beat_count    = 0;
  integer record_count  = 0;
  integer mip_active    = 0;
  integer mip_clock     = 0;
  reg [463:0] mip_previous;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle % 1000 == 999) begin
      $display("progress: cycle %0d, beats %0d of %0d, records %0d of %0d", cycle + 1, beat_index, beat_count,
               record_index, record_count);
      $fflush;
    end
  end

  task fail;
    input [8*160-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= SHOWN_ERRORS)
        $display("ERROR at %0.1f ns (cycle %0d): %0s", $realtime, cycle, message);
      if (errors == STOP_ERRORS) begin
        $display("stopping after %0d errors", errors);
        finish_run;
      end
    end
  endtask

  task finish_run;
    begin
      $display("cycles %0d, beats %0d of %0d, records %0d of %0d, clamp bits %0d",
               cycle, beat_index, beat_count, record_index, record_count, CLAMP_BITS);
      $display("records compared %0d, matching %0d", record_index, record_index - record_errors);
      $display("clamp samples %0d, port samples %0d", clamp_checks, port_checks);
      $display("kiln_mip inputs: clock pin rose %0d times, data and control changed in %0d cycles, rst_n %b",
               mip_clock, mip_active, mip_control[1]);
      if (errors == 0) begin
        $display("XPROP PASS");
      end else begin
        $display("%0d errors", errors);
        $display("XPROP FAIL");
      end
      $finish(0);
    end
  endtask

  initial begin
    if (!$value$plusargs("limit_ns=%d", limit_ns))
      limit_ns = 200000;
    #(limit_ns);
    fail("watchdog: simulated time limit reached");
    finish_run;
  end

  // ----------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------

  reg [1023:0] directory;
  reg [1:0]    beat_kind   [0:MAX_BEATS-1];
  reg [159:0]  beat_data   [0:MAX_BEATS-1];
  reg [63:0]   expected    [0:MAX_RECORDS-1];
  integer      register_file;

  task load_vectors;
    integer file;
    integer kind;
    reg [159:0] data;
    reg [63:0]  record;
    begin
      if (!$value$plusargs("vectors=%s", directory))
        directory = ".";

      file = $fopen({directory, "/stream.txt"}, "r");
      if (file == 0) begin
        $display("ERROR cannot read %0s/stream.txt", directory);
        $display("XPROP FAIL");
        $finish(0);
      end
      while ($fscanf(file, "%d %h\n", kind, data) == 2 && beat_count < MAX_BEATS) begin
        beat_kind[beat_count] = kind;
        beat_data[beat_count] = data;
        beat_count = beat_count + 1;
      end
      if (!$feof(file)) begin
        $display("ERROR unreadable line or too many beats in %0s/stream.txt", directory);
        $display("XPROP FAIL");
        $finish(0);
      end
      $fclose(file);

      file = $fopen({directory, "/records.txt"}, "r");
      if (file == 0) begin
        $display("ERROR cannot read %0s/records.txt", directory);
        $display("XPROP FAIL");
        $finish(0);
      end
      while ($fscanf(file, "%h\n", record) == 1 && record_count < MAX_RECORDS) begin
        expected[record_count] = record;
        record_count = record_count + 1;
      end
      if (!$feof(file)) begin
        $display("ERROR unreadable line or too many records in %0s/records.txt", directory);
        $display("XPROP FAIL");
        $finish(0);
      end
      $fclose(file);

      register_file = $fopen({directory, "/registers.txt"}, "r");
      if (register_file == 0 || beat_count == 0 || record_count == 0) begin
        $display("ERROR vectors in %0s are missing or empty", directory);
        $display("XPROP FAIL");
        $finish(0);
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Unknown-value monitors
  // ----------------------------------------------------------------

  task check_clamps;
    integer bit_index;
    integer shown;
    begin
      clamp_checks = clamp_checks + 1;
      if (^clamp_q === 1'bx) begin
        fail("unknown value past a clamp");
        shown = 0;
        for (bit_index = 0; bit_index < CLAMP_BITS; bit_index = bit_index + 1) begin
          if (clamp_q[bit_index] !== 1'b0 && clamp_q[bit_index] !== 1'b1 && shown < 4 && errors <= SHOWN_ERRORS) begin
            show_clamp(bit_index);
            shown = shown + 1;
          end
        end
      end
    end
  endtask

  // Stream ports, from the third clk edge of the core reset on
  task check_stream_ports;
    begin
      port_checks = port_checks + 1;
      if (src_ready !== 1'b0 && src_ready !== 1'b1)
        fail("src_ready unknown");
      if (cand_valid !== 1'b0 && cand_valid !== 1'b1)
        fail("cand_valid unknown");
      if (cand_valid === 1'b1 && ^cand_data === 1'bx)
        fail("cand_data unknown while cand_valid is high");
    end
  endtask

  // Clamp outputs depend only on the isolation pin, so they are judged
  // from the first edge, reset or not, whenever the pin is low.
  always @(posedge clk) begin
    #0.2;
    if (pwr_mip_iso_n === 1'b0)
      check_clamps;
  end

  always @(posedge dut.u_mip.clk)
    mip_clock = mip_clock + 1;

  always @(negedge clk) begin
    if (ports_live && mip_inputs !== mip_previous)
      mip_active = mip_active + 1;
    mip_previous = mip_inputs;
  end

  always @(negedge reg_clk) begin
    if (reg_live) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx)
        fail("reg_rdata unknown while reg_ack is high");
    end
  end

  // ----------------------------------------------------------------
  // Sample stream and candidate records
  // ----------------------------------------------------------------

  // Inputs change at the falling edge. The handshakes and monitors are
  // sampled 0.1 ns before the rising edge, where they are settled.
  always @(negedge clk) begin
    if (streaming && (!src_valid || beat_taken)) begin
      if (beat_index < beat_limit) begin
        src_valid  = 1'b1;
        src_type   = beat_kind[beat_index];
        src_data   = beat_data[beat_index];
        beat_index = beat_index + 1;
      end else begin
        src_valid = 1'b0;
        src_type  = 2'd0;
        src_data  = 160'd0;
      end
    end
    beat_taken = 1'b0;
    cand_ready = (cycle % 7) != 3;

    #0.4;
    if (pwr_mip_iso_n === 1'b0)
      check_clamps;
    if (ports_live) begin
      check_stream_ports;
      if (src_valid && src_ready === 1'b1)
        beat_taken = 1'b1;
      if (cand_valid === 1'b1 && cand_ready) begin
        if (record_index >= record_count) begin
          fail("candidate record beyond those expected");
          $display("    seen     %016h", cand_data);
        end else begin
          if (cand_data !== expected[record_index]) begin
            record_errors = record_errors + 1;
            fail("candidate record differs from the model");
            if (errors <= SHOWN_ERRORS) begin
              $display("    record %0d (tag %0d rank %0d)", record_index, expected[record_index][7:0],
                       expected[record_index][9:8]);
              $display("    expected %016h", expected[record_index]);
              $display("    seen     %016h", cand_data);
            end
          end
          record_index = record_index + 1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------

  task reg_access;
    input         write;
    input  [3:0]  address;
    input  [31:0] data;
    output [31:0] read_data;
    integer waited;
    begin
      @(posedge reg_clk);
      #1;
      reg_req   = 1'b1;
      reg_we    = write;
      reg_addr  = address;
      reg_wdata = data;
      waited    = 0;
      @(posedge reg_clk);
      #1;
      while (reg_ack !== 1'b1) begin
        waited = waited + 1;
        if (waited > REG_ACCESS_BOUND) begin
          fail("register access not acknowledged in time");
          finish_run;
        end
        @(posedge reg_clk);
        #1;
      end
      read_data = reg_rdata;
      reg_req   = 1'b0;
      waited    = 0;
      while (reg_ack !== 1'b0) begin
        waited = waited + 1;
        if (waited > REG_ACCESS_BOUND) begin
          fail("reg_ack not lowered after the request fell");
          finish_run;
        end
        @(posedge reg_clk);
        #1;
      end
    end
  endtask

  // Sends beats up to beat_end and waits for records up to record_end,
  // then for a quiet period in which no further record may appear
  task run_stream;
    input integer beat_end;
    input integer record_end;
    integer waited;
    begin
      if (beat_end > beat_count || record_end > record_count || beat_end < beat_index) begin
        fail("stream step beyond the vectors");
        finish_run;
      end
      beat_limit = beat_end;
      streaming  = 1'b1;
      waited     = 0;
      while (record_index < record_end || beat_index < beat_end) begin
        @(posedge clk);
        waited = waited + 1;
        if (waited > DRAIN_BOUND) begin
          fail("stream not drained in time");
          finish_run;
        end
      end
      repeat (QUIET_CYCLES) @(posedge clk);
      if (record_index != record_end)
        fail("records beyond those of the stream step");
      $display("stream drained in %0d cycles, beats %0d, records %0d", waited, beat_index, record_index);
    end
  endtask

  // The pin changes between clk edges, as an asynchronous input may
  task set_isolation_pin;
    input value;
    begin
      @(posedge clk);
      #0.37;
      pwr_mip_iso_n = value;
      $display("pwr_mip_iso_n %0d at cycle %0d", value, cycle);
    end
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  reg [8*4-1:0] operation;
  reg [31:0]    address;
  reg [31:0]    value;
  reg [31:0]    mask;
  reg [31:0]    read_data;
  integer       fields;
  integer       tries;
  integer       count;
  reg [8*160-1:0] message;

  initial begin
    rst_n         = 1'b0;
    reg_rst_n     = 1'b0;
    pwr_mip_iso_n = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 17'd0;
    src_valid     = 1'b0;
    src_type      = 2'd0;
    src_data      = 160'd0;
    cand_ready    = 1'b1;
    reg_req       = 1'b0;
    reg_we        = 1'b0;
    reg_addr      = 4'd0;
    reg_wdata     = 32'd0;
    load_vectors;

    // Both resets, with kiln_mip isolated throughout
    repeat (3) @(posedge clk);
    #0.2;
    ports_live = 1'b1;
    repeat (4) @(posedge reg_clk);
    #0.5;
    reg_live = 1'b1;
    #1.2;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    while ($fscanf(register_file, "%s", operation) == 1) begin
      if (operation == "w") begin
        fields = $fscanf(register_file, "%h %h\n", address, value);
        if (fields != 2) begin
          fail("unreadable register write in the vectors");
          finish_run;
        end
        reg_access(1'b1, address[3:0], value, read_data);
      end else if (operation == "r") begin
        fields = $fscanf(register_file, "%h %h %h\n", address, value, mask);
        if (fields != 3) begin
          fail("unreadable register read in the vectors");
          finish_run;
        end
        reg_access(1'b0, address[3:0], 32'd0, read_data);
        if ((read_data & mask) !== (value & mask)) begin
          $sformat(message, "register %0d read %08h, expected %08h under mask %08h", address, read_data,
                   value, mask);
          fail(message);
        end
      end else if (operation == "u") begin
        fields = $fscanf(register_file, "%h %h %h %d\n", address, value, mask, tries);
        if (fields != 4) begin
          fail("unreadable register poll in the vectors");
          finish_run;
        end
        count = 0;
        read_data = ~value;
        while (count < tries && (read_data & mask) !== (value & mask)) begin
          reg_access(1'b0, address[3:0], 32'd0, read_data);
          count = count + 1;
        end
        if ((read_data & mask) !== (value & mask)) begin
          $sformat(message, "register %0d read %08h after %0d reads, expected %08h under mask %08h", address,
                   read_data, count, value, mask);
          fail(message);
        end
      end else if (operation == "s") begin
        fields = $fscanf(register_file, "%d %d\n", value, mask);
        if (fields != 2) begin
          fail("unreadable stream step in the vectors");
          finish_run;
        end
        run_stream(value, mask);
      end else if (operation == "c" || operation == "i" || operation == "p") begin
        fields = $fscanf(register_file, "%d\n", value);
        if (fields != 1) begin
          fail("unreadable wait, isolation or supply step in the vectors");
          finish_run;
        end
        if (operation == "c") begin
          repeat (value) @(posedge clk);
        end else if (operation == "i") begin
          set_isolation_pin(value[0]);
        end else begin
          @(posedge clk);
          #0.3;
          if (value[0]) begin
            supply_on;
            $display("VDD_MIP on at cycle %0d", cycle);
          end else begin
            supply_off;
            $display("VDD_MIP off at cycle %0d", cycle);
          end
        end
      end else begin
        fail("unknown operation in the register vectors");
        finish_run;
      end
    end
    $fclose(register_file);

    repeat (10) @(posedge clk);
    finish_run;
  end

endmodule
