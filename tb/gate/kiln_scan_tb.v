// ----------------------------------------------------------------
// kiln_scan_tb.v  Shift of every scan chain on the netlist
// ----------------------------------------------------------------

`timescale 1ns/1ps

module kiln_scan_tb;

  localparam CHAINS = 17;
  localparam MARGIN = 64;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  reg                clk;
  reg                reg_clk;
  reg  [CHAINS-1:0]  scan_in;
  wire [CHAINS-1:0]  scan_out;
  wire               src_ready;
  wire               cand_valid;
  wire [63:0]        cand_data;
  wire               reg_ack;
  wire [31:0]        reg_rdata;

  kiln_rmd dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .src_valid     (1'b0),
    .src_ready     (src_ready),
    .src_type      (2'b00),
    .src_data      (160'd0),
    .cand_valid    (cand_valid),
    .cand_ready    (1'b1),
    .cand_data     (cand_data),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (4'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .pwr_mip_iso_n (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------
  // Shift clocks
  // ----------------------------------------------------------------

  // Both clocks run at 10 ns in shift, rising together. scan_in changes
  // and scan_out is sampled at time 0 and then on every falling edge.
  initial begin
    clk     = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #5;
      clk     = 1'b1;
      reg_clk = 1'b1;
      #5;
      clk     = 1'b0;
      reg_clk = 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Pattern sources
  // ----------------------------------------------------------------

  // One 32-bit Galois LFSR a chain, each with its own seed
  reg [31:0] lfsr [0:CHAINS-1];
  integer    chain;

  task step_patterns;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain]    = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'hA300_0001 : 32'd0);
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Shift loop
  // ----------------------------------------------------------------

  integer clk_flops;
  integer reg_flops;
  integer max_cycles;
  integer first_known [0:CHAINS-1];
  integer bound;
  integer cycle;
  reg     finished;
  reg [CHAINS-1:0] sampled;
  reg [CHAINS-1:0] applied;

  initial begin
    if (!$value$plusargs("clk_flops=%d", clk_flops))
      clk_flops = 0;
    if (!$value$plusargs("reg_flops=%d", reg_flops))
      reg_flops = 0;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 0;
    if (clk_flops <= 0 || reg_flops <= 0 || max_cycles <= 0) begin
      $display("SCAN_ERROR missing plusargs clk_flops, reg_flops or max_cycles");
      $finish;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain]        = 32'h1357_9BDF ^ (32'h9E37_79B9 * (chain + 1));
      first_known[chain] = -1;
    end
    scan_in = {CHAINS{1'b0}};

    $display("SCAN_START chains=%0d clk_flops=%0d reg_flops=%0d max_cycles=%0d",
             CHAINS, clk_flops, reg_flops, max_cycles);

    cycle    = 0;
    finished = 1'b0;
    while (!finished) begin
      sampled = scan_out;
      step_patterns;
      applied = scan_in;
      $display("S %0d %b %b", cycle, applied, sampled);

      // A chain counts as known from the first cycle after which its
      // output holds no X or Z. Shifting stops once every chain has
      // carried its pattern for twice its apparent length, or once a
      // chain that is still unknown has gone longer than its clock's
      // whole flop count.
      finished = 1'b1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (sampled[chain] === 1'b0 || sampled[chain] === 1'b1) begin
          if (first_known[chain] < 0)
            first_known[chain] = cycle;
        end else begin
          first_known[chain] = -1;
        end
        bound = (chain == 16) ? reg_flops : clk_flops;
        if (first_known[chain] >= 0) begin
          if (cycle < 2 * first_known[chain] + MARGIN)
            finished = 1'b0;
        end else if (cycle < bound + MARGIN) begin
          finished = 1'b0;
        end
      end

      cycle = cycle + 1;
      if (cycle >= max_cycles)
        finished = 1'b1;
      @(negedge clk);
    end

    $display("SCAN_DONE cycles=%0d", cycle);
    $finish;
  end

endmodule
