// ----------------------------------------------------------------
// kiln_sorter.sv  Best three modes per block
// ----------------------------------------------------------------

module kiln_sorter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Mode costs from kiln_satd
  input  logic        cs_valid,
  input  logic [27:0] cs_cost,
  input  logic        cs_matrix,
  input  logic [6:0]  cs_mode,
  input  logic [7:0]  cs_tag,
  input  logic [1:0]  cs_size,
  input  logic [3:0]  cs_x4,
  input  logic [3:0]  cs_y4,
  input  logic        cs_last_mode,
  input  logic        cs_empty,

  // Keep decisions of matrix modes, oldest first
  input  logic        kp_valid,
  input  logic        kp_keep,

  // Records to kiln_candout
  output logic        rec_valid,
  output logic [63:0] rec_data
);

  typedef struct packed {
    logic [27:0] cost;
    logic        matrix;
    logic [6:0]  mode;
    logic [7:0]  tag;
    logic [1:0]  size;
    logic [3:0]  x4;
    logic [3:0]  y4;
    logic        last_mode;
    logic        empty;
  } cost_entry_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic [1:0]  size;
    logic [3:0]  x4;
    logic [3:0]  y4;
  } block_info_t;

  localparam int COST_DEPTH = 8;
  localparam int KEEP_DEPTH = 32;

  // ----------------------------------------------------------------
  // Cost queue
  // ----------------------------------------------------------------

  // kiln_satd never waits, so the queue only absorbs the cycles in which
  // the head waits for a keep decision or for the record output.

  cost_entry_t cost_queue [COST_DEPTH];
  logic [2:0]  cost_write;
  logic [2:0]  cost_read;
  logic [3:0]  cost_count;
  logic        cost_take;

  cost_entry_t head;
  logic        head_valid;
  logic        head_load;

  // One clock gate per entry
  for (genvar k = 0; k < COST_DEPTH; k++) begin : entry
    logic        entry_clk;
    cost_entry_t stored;

    kiln_clock_gate entry_gate (
      .clk         (clk),
      .enable      (cs_valid && cost_write == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= '{
        cost:      cs_cost,
        matrix:    cs_matrix,
        mode:      cs_mode,
        tag:       cs_tag,
        size:      cs_size,
        x4:        cs_x4,
        y4:        cs_y4,
        last_mode: cs_last_mode,
        empty:     cs_empty
      };
    end

    assign cost_queue[k] = stored;
  end

  assign cost_take = head_load && cost_count != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_write <= '0;
      cost_read  <= '0;
      cost_count <= '0;
    end else begin
      if (cs_valid) begin
        cost_write <= cost_write + 1'b1;
      end
      if (cost_take) begin
        cost_read <= cost_read + 1'b1;
      end
      if (cs_valid && !cost_take) begin
        cost_count <= cost_count + 1'b1;
      end else if (cost_take && !cs_valid) begin
        cost_count <= cost_count - 1'b1;
      end
    end
  end

  // Head register
  logic head_clk;

  kiln_clock_gate head_gate (
    .clk         (clk),
    .enable      (cost_take),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= cost_take;
    end
  end

  always_ff @(posedge head_clk) begin
    head <= cost_queue[cost_read];
  end

  // ----------------------------------------------------------------
  // Keep decisions
  // ----------------------------------------------------------------

  logic [KEEP_DEPTH-1:0] keep_bit;
  logic [4:0]            keep_write;
  logic [4:0]            keep_read;
  logic [5:0]            keep_count;
  logic                  keep_take;

  always_ff @(posedge clk) begin
    if (kp_valid) begin
      keep_bit[keep_write] <= kp_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_write <= '0;
      keep_read  <= '0;
      keep_count <= '0;
    end else begin
      if (kp_valid) begin
        keep_write <= keep_write + 1'b1;
      end
      if (keep_take) begin
        keep_read <= keep_read + 1'b1;
      end
      if (kp_valid && !keep_take) begin
        keep_count <= keep_count + 1'b1;
      end else if (keep_take && !kp_valid) begin
        keep_count <= keep_count - 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Compare and insert
  // ----------------------------------------------------------------

  // Key (cost, matrix, mode), smallest first. The entries are kept sorted
  // with the valid ones first, so each entry needs one compare and the
  // insert is a three-way select.

  logic [35:0] best_key [3];
  logic [2:0]  best_valid;
  logic [35:0] next_key [3];
  logic [2:0]  next_valid;
  logic [35:0] head_key;
  logic [2:0]  below;
  logic        needs_keep;
  logic        closes;
  logic        emit_free;
  logic        head_done;
  logic        insert;

  assign head_key   = {head.cost, head.matrix, head.mode};
  assign needs_keep = head.matrix && !head.empty;
  assign closes     = head.last_mode || head.empty;
  assign head_done  = head_valid && (!needs_keep || keep_count != 6'd0) && (!closes || emit_free);
  assign keep_take  = head_done && needs_keep;
  assign insert     = head_done && !head.empty && (!needs_keep || keep_bit[keep_read]);
  assign head_load  = head_done || !head_valid;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      below[i] = !best_valid[i] || head_key < best_key[i];
    end
  end

  always_comb begin
    next_key   = best_key;
    next_valid = best_valid;
    if (insert) begin
      if (below[0]) begin
        next_key[0] = head_key;
      end
      if (below[0]) begin
        next_key[1] = best_key[0];
      end else if (below[1]) begin
        next_key[1] = head_key;
      end
      if (below[1]) begin
        next_key[2] = best_key[1];
      end else if (below[2]) begin
        next_key[2] = head_key;
      end
      next_valid = {best_valid[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= '0;
    end else if (head_done && closes) begin
      best_valid <= '0;
    end else begin
      best_valid <= next_valid;
    end
    best_key <= next_key;
  end

  // ----------------------------------------------------------------
  // Record output
  // ----------------------------------------------------------------

  logic [35:0] emit_key [3];
  logic [2:0]  emit_valid;
  logic [1:0]  emit_left;
  logic [1:0]  emit_rank;
  block_info_t emit_info;

  assign emit_free = emit_left <= 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_left <= '0;
      emit_rank <= '0;
    end else if (head_done && closes) begin
      emit_left <= 2'd3;
      emit_rank <= 2'd0;
    end else if (emit_left != 2'd0) begin
      emit_left <= emit_left - 1'b1;
      emit_rank <= emit_rank + 1'b1;
    end
  end

  logic emit_load;
  logic emit_clk;
  logic info_clk;

  assign emit_load = head_done && closes;

  kiln_clock_gate emit_gate (
    .clk         (clk),
    .enable      (emit_load || emit_left != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  kiln_clock_gate info_gate (
    .clk         (clk),
    .enable      (emit_load),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge emit_clk) begin
    if (emit_load) begin
      emit_key   <= next_key;
      emit_valid <= next_valid;
    end else begin
      emit_key   <= '{emit_key[1], emit_key[2], 36'd0};
      emit_valid <= {1'b0, emit_valid[2:1]};
    end
  end

  always_ff @(posedge info_clk) begin
    emit_info <= '{tag: head.tag, size: head.size, x4: head.x4, y4: head.y4};
  end

  // Record fields, zero except tag, rank, size and position when unused
  logic [35:0] rec_key;

  assign rec_valid = emit_left != 2'd0;
  assign rec_key   = emit_valid[0] ? emit_key[0] : 36'd0;
  assign rec_data  = {6'd0, emit_info.y4, emit_info.x4, emit_info.size,
                      rec_key[35:8], 1'b0, rec_key[6:0], rec_key[7],
                      emit_valid[0], emit_rank, emit_info.tag};

endmodule
