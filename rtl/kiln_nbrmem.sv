// ----------------------------------------------------------------
// kiln_nbrmem.sv  Neighbor line memories, top and left
// ----------------------------------------------------------------

module kiln_nbrmem (
  input  logic        clk,
  input  logic        rst_n,

  // Write port, from the ingest beat buffer
  input  logic        wr_req,
  input  logic        wr_sel,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic        wr_gnt,

  // Read port, reference gather
  input  logic        rd_en,
  input  logic        rd_sel,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  localparam int MACROS = 2;

  // Gather first
  assign wr_gnt = wr_req && !(rd_en && rd_sel == wr_sel);

  // ----------------------------------------------------------------
  // Request register
  // ----------------------------------------------------------------

  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic [6:0]        macro_addr [MACROS];
  logic [63:0]       write_data;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (!rst_n) begin
        macro_ce[m] <= 1'b0;
        macro_we[m] <= 1'b0;
      end else begin
        macro_ce[m] <= (rd_en && rd_sel == m[0]) || (wr_gnt && wr_sel == m[0]);
        macro_we[m] <= wr_gnt && wr_sel == m[0];
      end

      if (rd_en && rd_sel == m[0]) begin
        macro_addr[m] <= rd_addr;
      end else begin
        macro_addr[m] <= wr_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_gnt) begin
      write_data <= wr_data;
    end
  end

  // Read tracking, request and access cycles
  logic read_request;
  logic read_access;
  logic sel_request;
  logic sel_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_access  <= 1'b0;
    end else begin
      read_request <= rd_en;
      read_access  <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    sel_request <= rd_sel;
    sel_access  <= sel_request;
  end

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------

  logic [63:0] macro_rdata [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    kiln_sram_128x64 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m]),
      .wdata (write_data),
      .rdata (macro_rdata[m])
    );
  end

  // ----------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (read_access) begin
      rd_data <= macro_rdata[sel_access];
    end
  end

endmodule
