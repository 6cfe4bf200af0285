// ----------------------------------------------------------------
// kiln_xprop_mip_stub.v  kiln_mip with every output unknown
// ----------------------------------------------------------------

module kiln_mip (
  clk,
  rst_n,
  bd_we,
  bd_half,
  bd_side,
  bd_group,
  bd_size,
  bd_data,
  pv_half,
  pv_transposed,
  pv_data,
  pv_ptemp0,
  wt_we,
  wt_waddr,
  wt_wdata,
  wt_re,
  wt_raddr,
  wt_rdata,
  rd_we,
  rd_buf,
  rd_word,
  rd_half,
  rd_size,
  rd_transposed,
  rd_data,
  up_en,
  up_buf,
  up_beat,
  up_data,
  scan_en,
  scan_in,
  scan_out
);

  input          clk;
  input          rst_n;

  input          bd_we;
  input          bd_half;
  input          bd_side;
  input  [1:0]   bd_group;
  input  [1:0]   bd_size;
  input  [79:0]  bd_data;

  input          pv_half;
  input          pv_transposed;
  output [87:0]  pv_data;
  output [9:0]   pv_ptemp0;

  input          wt_we;
  input  [7:0]   wt_waddr;
  input  [255:0] wt_wdata;
  input          wt_re;
  input  [7:0]   wt_raddr;
  output [255:0] wt_rdata;

  input          rd_we;
  input          rd_buf;
  input  [3:0]   rd_word;
  input          rd_half;
  input  [1:0]   rd_size;
  input          rd_transposed;
  input  [79:0]  rd_data;

  input          up_en;
  input          up_buf;
  input  [6:0]   up_beat;
  output [79:0]  up_data;

  input          scan_en;
  input  [1:0]   scan_in;
  output [1:0]   scan_out;

  // A powered-down partition
  assign pv_data   = {88{1'bx}};
  assign pv_ptemp0 = {10{1'bx}};
  assign wt_rdata  = {256{1'bx}};
  assign up_data   = {80{1'bx}};
  assign scan_out  = {2{1'bx}};

endmodule
