// ----------------------------------------------------------------
// kiln_mip_wmem.sv  Matrix weight memory, three 64x256 macros
// ----------------------------------------------------------------

module kiln_mip_wmem (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wt_we,
  input  logic [7:0]   wt_waddr,
  input  logic [255:0] wt_wdata,
  input  logic         wt_re,
  input  logic [7:0]   wt_raddr,
  output logic [255:0] wt_rdata
);

  // Macro select
  logic [1:0]   macro_index;
  logic [5:0]   word_address;
  logic [2:0]   macro_enable;
  logic [2:0]   read_select;
  logic [255:0] macro_data [3];

  assign macro_index  = wt_we ? wt_waddr[7:6] : wt_raddr[7:6];
  assign word_address = wt_we ? wt_waddr[5:0] : wt_raddr[5:0];

  // Words 192 to 255 select no macro and are dropped.
  for (genvar m = 0; m < 3; m++) begin : weight_macro
    assign macro_enable[m] = (wt_we || wt_re) && macro_index == 2'(m);

    kiln_sram_64x256 weight_ram (
      .clk   (clk),
      .ce    (macro_enable[m]),
      .we    (wt_we),
      .addr  (word_address),
      .wdata (wt_wdata),
      .rdata (macro_data[m])
    );
  end

  // Read select, one-hot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 3'b000;
    end else begin
      read_select[0] <= wt_re && wt_raddr[7:6] == 2'd0;
      read_select[1] <= wt_re && wt_raddr[7:6] == 2'd1;
      read_select[2] <= wt_re && wt_raddr[7:6] == 2'd2;
    end
  end

  // The read data leaves unregistered through one AND-OR level, because the
  // top's clamp and operand mux share this cycle. It is 0 in every cycle
  // that does not follow a read.
  assign wt_rdata = ({256{read_select[0]}} & macro_data[0])
                  | ({256{read_select[1]}} & macro_data[1])
                  | ({256{read_select[2]}} & macro_data[2]);

endmodule
