// ----------------------------------------------------------------
// kiln_reset_tb.v  Unknown control outputs after reset, netlist
// ----------------------------------------------------------------

`timescale 1ns/1ps

module kiln_reset_tb;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  reg          clk;
  reg          reg_clk;
  reg          rst_n;
  reg          reg_rst_n;
  wire         src_ready;
  wire         cand_valid;
  wire [63:0]  cand_data;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [16:0]  scan_out;

  // Idle inputs: no beat offered, every record taken, no register
  // request, isolation released, functional mode
  kiln_rmd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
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
    .scan_en       (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  // clk at 1.0 ns and reg_clk at 10 ns, with reg_clk offset so that
  // no edges of the two clocks coincide
  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  initial begin
    reg_clk = 1'b0;
    #1.3;
    forever #5 reg_clk = !reg_clk;
  end

  // ----------------------------------------------------------------
  // Reset sequence
  // ----------------------------------------------------------------

  localparam real FALL_TIME    = 4.2;
  localparam real RELEASE_TIME = 104.2;
  localparam real END_TIME     = 504.2;

  reg fallen;
  reg released;

  initial begin
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    fallen    = 1'b0;
    released  = 1'b0;
    $display("RESET_START fall=%0.1f release=%0.1f end=%0.1f", FALL_TIME, RELEASE_TIME, END_TIME);

    #(FALL_TIME);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    fallen    = 1'b1;

    #(RELEASE_TIME - FALL_TIME);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    released  = 1'b1;

    #(END_TIME - RELEASE_TIME);
    report;
    $finish;
  end

  // ----------------------------------------------------------------
  // Edge counts
  // ----------------------------------------------------------------

  integer clk_edges;
  integer clk_edges_after_release;
  integer reg_edges;
  integer reg_edges_after_release;

  initial begin
    clk_edges               = 0;
    clk_edges_after_release = 0;
    reg_edges               = 0;
    reg_edges_after_release = 0;
  end

  always @(posedge clk) begin
    if (fallen)
      clk_edges = clk_edges + 1;
    if (released)
      clk_edges_after_release = clk_edges_after_release + 1;
  end

  always @(posedge reg_clk) begin
    if (fallen)
      reg_edges = reg_edges + 1;
    if (released)
      reg_edges_after_release = reg_edges_after_release + 1;
  end

  // A reset is in effect from the third edge after its pin falls until
  // the second edge after the pin rises.
  wire core_in_reset = fallen && clk_edges >= 3 && !(released && clk_edges_after_release > 2);
  wire port_in_reset = fallen && reg_edges >= 3 && !(released && reg_edges_after_release > 2);
  wire core_checked  = fallen && clk_edges >= 3;
  wire port_checked  = fallen && reg_edges >= 3;
  wire core_idle     = released && clk_edges_after_release > 2;
  wire port_idle     = released && reg_edges_after_release > 2;

  // ----------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------

  // Index 0 src_ready, 1 cand_valid (clk), 2 reg_ack (reg_clk)
  integer samples       [0:2];
  integer unknown       [0:2];
  integer first_unknown [0:2];
  integer known_from    [0:2];
  integer reset_high    [0:2];
  integer idle_high     [0:2];
  integer port;

  initial begin
    for (port = 0; port < 3; port = port + 1) begin
      samples[port]       = 0;
      unknown[port]       = 0;
      first_unknown[port] = -1;
      known_from[port]    = -1;
      reset_high[port]    = 0;
      idle_high[port]     = 0;
    end
  end

  task sample;
    input integer index;
    input         value;
    input integer edges;
    input         checked;
    input         in_reset;
    input         idle;
    begin
      if (value === 1'b0 || value === 1'b1) begin
        if (known_from[index] < 0)
          known_from[index] = edges;
      end else begin
        known_from[index] = -1;
      end
      if (checked) begin
        samples[index] = samples[index] + 1;
        if (value !== 1'b0 && value !== 1'b1) begin
          unknown[index] = unknown[index] + 1;
          if (first_unknown[index] < 0)
            first_unknown[index] = edges;
        end
        if (in_reset && value !== 1'b0)
          reset_high[index] = reset_high[index] + 1;
        if (idle && value === 1'b1)
          idle_high[index] = idle_high[index] + 1;
      end
    end
  endtask

  always @(negedge clk) begin
    if (fallen) begin
      sample(0, src_ready, clk_edges, core_checked, core_in_reset, core_idle);
      sample(1, cand_valid, clk_edges, core_checked, core_in_reset, core_idle);
    end
  end

  always @(negedge reg_clk) begin
    if (fallen)
      sample(2, reg_ack, reg_edges, port_checked, port_in_reset, port_idle);
  end

  // ----------------------------------------------------------------
  // Report
  // ----------------------------------------------------------------

  function integer unknown_bits;
    input [63:0] value;
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  task report_port;
    input [8*10-1:0] name;
    input integer    index;
    input            final_value;
    begin
      $display("RESULT %0s samples=%0d unknown=%0d first_unknown_edge=%0d known_from_edge=%0d reset_high=%0d idle_high=%0d final=%b",
               name, samples[index], unknown[index], first_unknown[index], known_from[index],
               reset_high[index], idle_high[index], final_value);
    end
  endtask

  task report;
    begin
      report_port("src_ready", 0, src_ready);
      report_port("cand_valid", 1, cand_valid);
      report_port("reg_ack", 2, reg_ack);
      $display("DATA cand_data unknown_bits=%0d", unknown_bits(cand_data));
      $display("DATA reg_rdata unknown_bits=%0d", unknown_bits({32'd0, reg_rdata}));
      $display("RESET_DONE clk_edges=%0d reg_edges=%0d", clk_edges, reg_edges);
    end
  endtask

endmodule
