// ----------------------------------------------------------------
// kiln_mip.sv  Matrix-intra partition
// ----------------------------------------------------------------

module kiln_mip (
  input  logic         clk,
  input  logic         rst_n,

  // Boundary
  input  logic         bd_we,
  input  logic         bd_half,
  input  logic         bd_side,
  input  logic [1:0]   bd_group,
  input  logic [1:0]   bd_size,
  input  logic [79:0]  bd_data,

  // Input vector
  input  logic         pv_half,
  input  logic         pv_transposed,
  output logic [87:0]  pv_data,
  output logic [9:0]   pv_ptemp0,

  // Weights
  input  logic         wt_we,
  input  logic [7:0]   wt_waddr,
  input  logic [255:0] wt_wdata,
  input  logic         wt_re,
  input  logic [7:0]   wt_raddr,
  output logic [255:0] wt_rdata,

  // Reduced prediction
  input  logic         rd_we,
  input  logic         rd_buf,
  input  logic [3:0]   rd_word,
  input  logic         rd_half,
  input  logic [1:0]   rd_size,
  input  logic         rd_transposed,
  input  logic [79:0]  rd_data,

  // Upsampled beats
  input  logic         up_en,
  input  logic         up_buf,
  input  logic [6:0]   up_beat,
  output logic [79:0]  up_data,

  // Scan
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic [639:0] top_samples;
  logic [159:0] left_samples;

  kiln_mip_bdry boundary (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bd_we         (bd_we),
    .bd_half       (bd_half),
    .bd_side       (bd_side),
    .bd_group      (bd_group),
    .bd_size       (bd_size),
    .bd_data       (bd_data),
    .pv_half       (pv_half),
    .pv_transposed (pv_transposed),
    .pv_data       (pv_data),
    .pv_ptemp0     (pv_ptemp0),
    .top_samples   (top_samples),
    .left_samples  (left_samples)
  );

  kiln_mip_wmem weights (
    .clk      (clk),
    .rst_n    (rst_n),
    .wt_we    (wt_we),
    .wt_waddr (wt_waddr),
    .wt_wdata (wt_wdata),
    .wt_re    (wt_re),
    .wt_raddr (wt_raddr),
    .wt_rdata (wt_rdata)
  );

  kiln_mip_upsample upsampler (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_we         (rd_we),
    .rd_buf        (rd_buf),
    .rd_word       (rd_word),
    .rd_half       (rd_half),
    .rd_size       (rd_size),
    .rd_transposed (rd_transposed),
    .rd_data       (rd_data),
    .up_en         (up_en),
    .up_buf        (up_buf),
    .up_beat       (up_beat),
    .up_data       (up_data),
    .top_samples   (top_samples),
    .left_samples  (left_samples)
  );

  // The chains are stitched after synthesis, which reconnects these ports.
  assign scan_out = 2'b00;

endmodule
