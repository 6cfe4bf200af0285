// ----------------------------------------------------------------
// kiln_checks.sv  Assertions bound into the core units
// ----------------------------------------------------------------

// ----------------------------------------------------------------
// Reset seen
// ----------------------------------------------------------------

// The unit resets come from a synchronizer without a reset of its own,
// so they read high at the first two edges after a random start while
// the datapath still holds garbage. A check is armed only once the pin
// has been low at three edges, which is when the reset reaches the flops.
module kiln_reset_seen (
  input logic clk,
  input logic reset_n
);

  int   low_edges;
  logic acted;

  initial begin
    low_edges = 0;
    acted     = 1'b0;
  end

  always @(posedge clk) begin
    if (reset_n) begin
      low_edges <= 0;
    end else if (low_edges < 3) begin
      low_edges <= low_edges + 1;
    end
    if (!reset_n && low_edges >= 2) begin
      acted <= 1'b1;
    end
  end

endmodule

// ----------------------------------------------------------------
// Checks by unit
// ----------------------------------------------------------------

module kiln_array_checks #(
  parameter int RD_FIFO_DEPTH = 1,
  parameter int POINTER       = 1
) (
  input logic             reset_acted,
  input logic             clk,
  input logic             rst_n,
  input logic             queue_push,
  input logic             rd_take,
  input logic [POINTER:0] queue_count
);

  // The scheduler holds a credit for every word in the pipeline or queue
  always_ff @(posedge clk) begin
    if (reset_acted && rst_n) begin
      queue_bound: assert (!(queue_push && !rd_take && queue_count == (POINTER+1)'(RD_FIFO_DEPTH)));
    end
  end

endmodule

module kiln_candout_checks #(
  parameter int DEPTH     = 1,
  parameter int PTR_WIDTH = 1
) (
  input logic               reset_acted,
  input logic               clk,
  input logic               rst_n,
  input logic               queue_push,
  input logic               queue_pop,
  input logic [PTR_WIDTH:0] count
);

  // The scheduler limits the blocks in flight, so a record is never refused
  always_ff @(posedge clk) begin
    if (reset_acted && rst_n) begin
      no_record_overflow: assert (!queue_push || count != (PTR_WIDTH+1)'(DEPTH) || queue_pop);
    end
  end

endmodule

module kiln_regs_checks (
  input logic reset_acted,
  input logic clk,
  input logic rst_n,
  input logic part_write,
  input logic wb_full
);

  // Register side holds weight writes off while the buffer is full
  always_ff @(posedge clk) begin
    if (reset_acted && rst_n) begin
      no_part_on_full: assert (!(part_write && wb_full));
    end
  end

endmodule

module kiln_satd_checks #(
  parameter int DS_PTR     = 1,
  parameter int INFO_DELAY = 1
) (
  input logic            reset_acted,
  input logic            clk,
  input logic            rst_n,
  input logic            consume_done,
  input logic            fetch_done,
  input logic [DS_PTR:0] consume_ptr,
  input logic [DS_PTR:0] fetch_ptr,
  input logic            sub_valid,
  input logic            sub_desc_last,
  input logic            info_valid [INFO_DELAY],
  input logic            last_empty
);

  // Consume pointer never passes the fetch pointer
  always_ff @(posedge clk) begin
    if (reset_acted && rst_n) begin
      no_consume_overtake: assert (!consume_done || consume_ptr != fetch_ptr || fetch_done);
    end
  end

  // Descriptor end, one cycle after its last sub-block
  logic total_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= sub_valid && sub_desc_last;
    end
  end

  // Cost register meets the delayed descriptor of the same mode
  always_ff @(posedge clk) begin
    if (reset_acted && rst_n) begin
      no_cost_misalign: assert (total_valid == (info_valid[INFO_DELAY-1] && !last_empty));
    end
  end

endmodule

module kiln_satd_beatq_checks #(
  parameter int DEPTH     = 1,
  parameter int PTR_WIDTH = 1
) (
  input logic               reset_acted,
  input logic               clk,
  input logic               rst_n,
  input logic               push,
  input logic               pop,
  input logic [PTR_WIDTH:0] count
);

  // The pushing side counts credits, so these never fire in a legal system
  always_ff @(posedge clk) begin
    if (reset_acted && rst_n) begin
      no_overflow: assert (!(push && !pop && count == (PTR_WIDTH+1)'(DEPTH)));
      no_underflow: assert (!(pop && count == '0));
    end
  end

endmodule

module kiln_satd_xform_checks #(
  parameter int SMALL_DELAY = 1
) (
  input logic                   reset_acted,
  input logic                   clk,
  input logic                   rst_n,
  input logic                   drain_start,
  input logic                   drain_active,
  input logic [2:0]             drain_line,
  input logic                   sub8_valid,
  input logic [SMALL_DELAY-1:0] delay_valid
);

  // Row store drains before the next eight rows complete
  always_ff @(posedge clk) begin
    if (reset_acted && rst_n) begin
      no_drain_overlap: assert (!drain_start || (!drain_active || drain_line == 3'd7));
    end
  end

  // One sub-block result per cycle
  always_ff @(posedge clk) begin
    if (reset_acted && rst_n) begin
      no_result_collision: assert (!(sub8_valid && delay_valid[SMALL_DELAY-1]));
    end
  end

endmodule

module kiln_sched_checks #(
  parameter int RECORDS = 1
) (
  input logic               reset_acted,
  input logic               clk,
  input logic               rst_n,
  input logic               record_open,
  input logic               record_close,
  input logic [RECORDS-1:0] record_live,
  input logic [4:0]         open_pointer
);

  // Keep records never wrap onto a live entry
  always_ff @(posedge clk) begin
    if (reset_acted && rst_n) begin
      record_bound: assert (!(record_open && record_live[open_pointer] && !record_close));
    end
  end

endmodule

module kiln_sorter_checks #(
  parameter int COST_DEPTH = 1,
  parameter int KEEP_DEPTH = 1
) (
  input logic       reset_acted,
  input logic       clk,
  input logic       rst_n,
  input logic       cs_valid,
  input logic       cost_take,
  input logic [3:0] cost_count,
  input logic       kp_valid,
  input logic       keep_take,
  input logic [5:0] keep_count
);

  // Cost and keep queues
  always_ff @(posedge clk) begin
    if (reset_acted && rst_n) begin
      no_cost_overflow: assert (!cs_valid || cost_count != 4'(COST_DEPTH) || cost_take);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_acted && rst_n) begin
      no_keep_overflow: assert (!kp_valid || keep_count != 6'(KEEP_DEPTH) || keep_take);
    end
  end

endmodule

module kiln_srcmem_checks (
  input logic reset_acted,
  input logic clk,
  input logic rst_n,
  input logic wr_en,
  input logic wr_buf,
  input logic ra_en,
  input logic ra_buf,
  input logic rb_req,
  input logic rb_buf
);

  // A buffer is written only after its release, so a write never
  // shares a macro with a read.
  always_ff @(posedge clk) begin
    if (reset_acted && rst_n) begin
      no_write_on_read_a: assert (!(wr_en && ra_en && wr_buf == ra_buf));
      no_write_on_read_b: assert (!(wr_en && rb_req && wr_buf == rb_buf));
    end
  end

endmodule

// ----------------------------------------------------------------
// Binding
// ----------------------------------------------------------------

// A netlist renames these modules, so its simulation binds only the
// units that stay RTL around it.
bind kiln_rmd_tb kiln_reset_seen core_reset_seen (
  .clk     (clk),
  .reset_n (rst_n)
);

bind kiln_array kiln_array_checks #(
  .RD_FIFO_DEPTH (RD_FIFO_DEPTH),
  .POINTER       (POINTER)
) checks (
  .reset_acted (kiln_rmd_tb.core_reset_seen.acted),
  .clk         (clk),
  .rst_n       (rst_n),
  .queue_push  (queue_push),
  .rd_take     (rd_take),
  .queue_count (queue_count)
);

bind kiln_candout kiln_candout_checks #(
  .DEPTH     (DEPTH),
  .PTR_WIDTH (PTR_WIDTH)
) checks (
  .reset_acted (kiln_rmd_tb.core_reset_seen.acted),
  .clk         (clk),
  .rst_n       (rst_n),
  .queue_push  (queue_push),
  .queue_pop   (queue_pop),
  .count       (count)
);

bind kiln_regs kiln_regs_checks checks (
  .reset_acted (kiln_rmd_tb.core_reset_seen.acted),
  .clk         (clk),
  .rst_n       (rst_n),
  .part_write  (part_write),
  .wb_full     (wb_full)
);

bind kiln_satd kiln_satd_checks #(
  .DS_PTR     (DS_PTR),
  .INFO_DELAY (INFO_DELAY)
) checks (
  .reset_acted   (kiln_rmd_tb.core_reset_seen.acted),
  .clk           (clk),
  .rst_n         (rst_n),
  .consume_done  (consume_done),
  .fetch_done    (fetch_done),
  .consume_ptr   (consume_ptr),
  .fetch_ptr     (fetch_ptr),
  .sub_valid     (sub_valid),
  .sub_desc_last (sub_desc_last),
  .info_valid    (info_valid),
  .last_empty    (info[INFO_DELAY-1].empty)
);

bind kiln_satd_beatq kiln_satd_beatq_checks #(
  .DEPTH     (DEPTH),
  .PTR_WIDTH (PTR_WIDTH)
) checks (
  .reset_acted (kiln_rmd_tb.core_reset_seen.acted),
  .clk         (clk),
  .rst_n       (rst_n),
  .push        (push),
  .pop         (pop),
  .count       (count)
);

bind kiln_satd_xform kiln_satd_xform_checks #(
  .SMALL_DELAY (SMALL_DELAY)
) checks (
  .reset_acted  (kiln_rmd_tb.core_reset_seen.acted),
  .clk          (clk),
  .rst_n        (rst_n),
  .drain_start  (drain_start),
  .drain_active (drain_active),
  .drain_line   (drain_line),
  .sub8_valid   (sub8_valid),
  .delay_valid  (delay_valid)
);

bind kiln_sched kiln_sched_checks #(
  .RECORDS (RECORDS)
) checks (
  .reset_acted  (kiln_rmd_tb.core_reset_seen.acted),
  .clk          (clk),
  .rst_n        (rst_n),
  .record_open  (record_open),
  .record_close (record_close),
  .record_live  (record_live),
  .open_pointer (open_pointer)
);

bind kiln_sorter kiln_sorter_checks #(
  .COST_DEPTH (COST_DEPTH),
  .KEEP_DEPTH (KEEP_DEPTH)
) checks (
  .reset_acted (kiln_rmd_tb.core_reset_seen.acted),
  .clk         (clk),
  .rst_n       (rst_n),
  .cs_valid    (cs_valid),
  .cost_take   (cost_take),
  .cost_count  (cost_count),
  .kp_valid    (kp_valid),
  .keep_take   (keep_take),
  .keep_count  (keep_count)
);

bind kiln_srcmem kiln_srcmem_checks checks (
  .reset_acted (kiln_rmd_tb.core_reset_seen.acted),
  .clk         (clk),
  .rst_n       (rst_n),
  .wr_en       (wr_en),
  .wr_buf      (wr_buf),
  .ra_en       (ra_en),
  .ra_buf      (ra_buf),
  .rb_req      (rb_req),
  .rb_buf      (rb_buf)
);
