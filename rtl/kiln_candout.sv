// ----------------------------------------------------------------
// kiln_candout.sv  Candidate record queue and output stream
// ----------------------------------------------------------------

module kiln_candout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rec_valid,
  input  logic [63:0] rec_data,

  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [63:0] cand_data,

  output logic        blk_sent
);

  // The output register holds one record and the queue the rest, so the
  // unit holds exactly the records of CAND_BLOCKS blocks.
  localparam int  RECORDS    = 3 * kiln_pkg::CAND_BLOCKS;
  localparam int  DEPTH      = RECORDS - 1;
  localparam int  PTR_WIDTH  = $clog2(DEPTH);

  // Bits 63:58 of a record are reserved and always zero, so they are not stored
  localparam int  FIELD_BITS = 58;

  logic [FIELD_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]     write_select;
  logic [DEPTH-1:0]     read_select;
  logic [PTR_WIDTH:0]   count;
  logic [63:0]          head_data;
  logic                 queue_empty;
  logic                 out_load;
  logic                 bypass;
  logic                 queue_push;
  logic                 queue_pop;

  assign queue_empty = count == '0;
  assign out_load    = !cand_valid || cand_ready;
  assign bypass      = out_load && queue_empty && rec_valid;
  assign queue_push  = rec_valid && !bypass;
  assign queue_pop   = out_load && !queue_empty;

  // Queue, with one-hot pointers and one clock gate per entry
  for (genvar k = 0; k < DEPTH; k++) begin : slot
    logic                  entry_clk;
    logic [FIELD_BITS-1:0] stored;

    kiln_clock_gate entry_gate (
      .clk         (clk),
      .enable      (queue_push && write_select[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= rec_data[FIELD_BITS-1:0];
    end

    assign entry[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
    end else begin
      if (queue_push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (queue_pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (queue_push && !queue_pop) begin
        count <= count + 1'b1;
      end else if (queue_pop && !queue_push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_data = head_data | 64'(entry[k] & {FIELD_BITS{read_select[k]}});
    end
  end

  // Output register
  logic output_clk;

  kiln_clock_gate output_gate (
    .clk         (clk),
    .enable      (queue_pop || bypass),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (out_load) begin
      cand_valid <= !queue_empty || rec_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    cand_data <= queue_pop ? head_data : rec_data;
  end

  // Block count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_sent <= 1'b0;
    end else begin
      blk_sent <= cand_valid && cand_ready && cand_data[9:8] == 2'd2;
    end
  end

endmodule
