// ----------------------------------------------------------------
// kiln_pkg.sv  Shared constants of kiln-rmd
// ----------------------------------------------------------------

package kiln_pkg;

  // Array size
  localparam int MULTIPLIERS      = 32;

  // Unit latencies, in cycles
  localparam int SRC_READ_LATENCY = 3;
  localparam int UP_LATENCY       = 4;

  // Queue sizes
  localparam int CMD_DEPTH        = 12;
  localparam int DS_DEPTH         = 8;
  localparam int ARR_FIFO_DEPTH   = 31;
  localparam int MIP_FIFO_DEPTH   = 8;
  localparam int CAND_BLOCKS      = 5;
  localparam int RD_FIFO_DEPTH    = 12;

  // Register map
  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_CONTROL     = 4'd1;
  localparam logic [3:0] REG_STATUS      = 4'd2;
  localparam logic [3:0] REG_LAMBDA      = 4'd3;
  localparam logic [3:0] REG_WEIGHT_ADDR = 4'd4;
  localparam logic [3:0] REG_WEIGHT_DATA = 4'd5;
  localparam logic [3:0] REG_BLOCKS      = 4'd6;
  localparam logic [31:0] ID_VALUE       = 32'h4b52_4d01;
  localparam logic [7:0]  LAMBDA_RESET   = 8'd16;

endpackage
