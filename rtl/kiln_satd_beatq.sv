// ----------------------------------------------------------------
// kiln_satd_beatq.sv  Prediction beat queue of the SATD unit
// ----------------------------------------------------------------

module kiln_satd_beatq #(
  parameter int DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [79:0] push_data,

  input  logic        pop,
  output logic        nonempty,
  output logic [79:0] head_data
);

  localparam int PTR_WIDTH = $clog2(DEPTH);

  // One-hot pointers keep the write decode and the read select shallow
  logic [79:0]        entry [DEPTH];
  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   read_select;
  logic [PTR_WIDTH:0] count;

  // Storage, one clock gate per entry
  for (genvar k = 0; k < DEPTH; k++) begin : slot
    logic        entry_clk;
    logic [79:0] stored;

    kiln_clock_gate entry_gate (
      .clk         (clk),
      .enable      (push && write_select[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[k] = stored;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Head
  always_comb begin
    head_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_data = head_data | (entry[k] & {80{read_select[k]}});
    end
  end

  assign nonempty = count != '0;

endmodule
