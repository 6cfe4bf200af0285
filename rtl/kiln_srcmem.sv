// ----------------------------------------------------------------
// kiln_srcmem.sv  Source tile memories, two buffers, two read ports
// ----------------------------------------------------------------

module kiln_srcmem (
  input  logic        clk,
  input  logic        rst_n,

  // Write port, from kiln_ingest
  input  logic        wr_en,
  input  logic        wr_buf,
  input  logic [7:0]  wr_addr,
  input  logic [79:0] wr_even,
  input  logic [79:0] wr_odd,
  input  logic [39:0] wr_column,

  // Read port A, SATD source fetch
  input  logic        ra_en,
  input  logic        ra_buf,
  input  logic        ra_odd,
  input  logic [7:0]  ra_addr,
  output logic [79:0] ra_data,

  // Read port B, reference gather
  input  logic        rb_req,
  input  logic        rb_buf,
  input  logic        rb_odd,
  input  logic [7:0]  rb_addr,
  output logic [79:0] rb_data,
  output logic [39:0] rb_column
);

  localparam int MACROS = 4;

  // ----------------------------------------------------------------
  // Macro selects
  // ----------------------------------------------------------------

  // kiln_refgen never names port A's macro on port B, because it picks
  // its word a cycle ahead from port A's next request, so port B has no
  // grant.
  logic [1:0] ra_macro;
  logic [1:0] rb_macro;

  assign ra_macro = {ra_buf, ra_odd};
  assign rb_macro = {rb_buf, rb_odd};

  // ----------------------------------------------------------------
  // Request register
  // ----------------------------------------------------------------

  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic [7:0]        macro_addr [MACROS];
  logic [79:0]       even_data;
  logic [79:0]       odd_data;
  logic [39:0]       column_data;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (!rst_n) begin
        macro_ce[m] <= 1'b0;
        macro_we[m] <= 1'b0;
      end else begin
        macro_ce[m] <= (wr_en && wr_buf == m[1]) || (ra_en && ra_macro == m[1:0]) || (rb_req && rb_macro == m[1:0]);
        macro_we[m] <= wr_en && wr_buf == m[1];
      end

      if (wr_en && wr_buf == m[1]) begin
        macro_addr[m] <= wr_addr;
      end else if (ra_en && ra_macro == m[1:0]) begin
        macro_addr[m] <= ra_addr;
      end else begin
        macro_addr[m] <= rb_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en) begin
      even_data   <= wr_even;
      odd_data    <= wr_odd;
      column_data <= wr_column;
    end
  end

  // Read tracking, request and access cycles
  logic       ra_valid_request;
  logic       rb_valid_request;
  logic       ra_valid_access;
  logic       rb_valid_access;
  logic [1:0] ra_macro_request;
  logic [1:0] rb_macro_request;
  logic [1:0] ra_macro_access;
  logic [1:0] rb_macro_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ra_valid_request <= 1'b0;
      rb_valid_request <= 1'b0;
      ra_valid_access  <= 1'b0;
      rb_valid_access  <= 1'b0;
    end else begin
      ra_valid_request <= ra_en;
      rb_valid_request <= rb_req;
      ra_valid_access  <= ra_valid_request;
      rb_valid_access  <= rb_valid_request;
    end
  end

  always_ff @(posedge clk) begin
    ra_macro_request <= ra_macro;
    rb_macro_request <= rb_macro;
    ra_macro_access  <= ra_macro_request;
    rb_macro_access  <= rb_macro_request;
  end

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------

  // Macro 2b holds the even column groups of buffer b, macro 2b+1 the
  // odd ones. Bits 119:80 of both macros carry the packed left column
  // from kiln_ingest, so that either can serve a packed word, and every
  // other unused bit is written as zero.
  logic [127:0] macro_rdata [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    kiln_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m]),
      .wdata ({8'd0, column_data, (m % 2 == 0) ? even_data : odd_data}),
      .rdata (macro_rdata[m])
    );
  end

  // ----------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (ra_valid_access) begin
      ra_data <= macro_rdata[ra_macro_access][79:0];
    end
    if (rb_valid_access) begin
      rb_data   <= macro_rdata[rb_macro_access][79:0];
      rb_column <= macro_rdata[rb_macro_access][119:80];
    end
  end

endmodule
