// ----------------------------------------------------------------
// kiln_rmd.sv  Luma intra mode estimator, top level
// ----------------------------------------------------------------

module kiln_rmd
  import kiln_pkg::UP_LATENCY;
#(
  parameter int MULTIPLIERS = kiln_pkg::MULTIPLIERS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Sample stream
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [1:0]   src_type,
  input  logic [159:0] src_data,

  // Candidate stream
  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [63:0]  cand_data,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Power control and scan
  input  logic         pwr_mip_iso_n,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // ----------------------------------------------------------------
  // Resets and isolation
  // ----------------------------------------------------------------

  logic core_rst_n;
  logic reg_side_rst_n;
  logic iso_n_sync;
  logic mip_rst_n;

  kiln_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  kiln_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_side_rst_n)
  );

  kiln_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_iso_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (pwr_mip_iso_n),
    .q     (iso_n_sync)
  );

  always_ff @(posedge clk)
    mip_rst_n <= core_rst_n && iso_n_sync;

  // ----------------------------------------------------------------
  // Nets
  // ----------------------------------------------------------------

  // Ingest
  logic         tile_wr_en;
  logic         tile_wr_buf;
  logic [7:0]   tile_wr_addr;
  logic [79:0]  tile_wr_even;
  logic [79:0]  tile_wr_odd;
  logic [39:0]  tile_wr_column;
  logic         nbr_wr_req;
  logic         nbr_wr_sel;
  logic [6:0]   nbr_wr_addr;
  logic [63:0]  nbr_wr_data;
  logic         nbr_wr_gnt;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [66:0]  cmd_modes;
  logic [31:0]  cmd_matrix;
  logic [3:0]   cmd_x4;
  logic [3:0]   cmd_y4;
  logic [1:0]   cmd_size;
  logic         cmd_last;
  logic [7:0]   cmd_tag;
  logic         cmd_buf;
  logic         rel_valid;
  logic         rel_buf;

  // Memories
  logic         ra_ahead_en;
  logic         ra_ahead_buf;
  logic         ra_ahead_odd;
  logic         ra_en;
  logic         ra_buf;
  logic         ra_odd;
  logic [7:0]   ra_addr;
  logic [79:0]  ra_data;
  logic         rb_req;
  logic         rb_buf;
  logic         rb_odd;
  logic [7:0]   rb_addr;
  logic [79:0]  rb_data;
  logic [39:0]  rb_column;
  logic         nb_rd_en;
  logic         nb_rd_sel;
  logic [6:0]   nb_rd_addr;
  logic [63:0]  nb_rd_data;

  // Gather
  logic         gs_valid;
  logic         gs_busy;
  logic [1:0]   gs_half;
  logic         gs_buf;
  logic [3:0]   gs_x4;
  logic [3:0]   gs_y4;
  logic [1:0]   gs_size;
  logic         gd_valid;
  logic [1:0]   gd_half;
  logic         bl_valid;
  logic [1:0]   bl_slot;
  logic         bl_half;
  logic [1:0]   bl_size;
  logic         bl_done;

  // Beat issue
  logic         is_beat;
  logic         is_planar;
  logic [6:0]   is_mode;
  logic [1:0]   is_size;
  logic         is_half;
  logic [4:0]   is_row;
  logic [4:0]   is_x0;
  logic         is_first;
  logic         is_dc;
  logic         is_dc_half;
  logic         is_mx;
  logic [7:0]   is_mx_addr;
  logic         is_mx_buf;
  logic [3:0]   is_mx_word;
  logic         is_mx_transposed;

  // Projection fill and window
  logic         fl_valid;
  logic         fl_half;
  logic         fl_transposed;
  logic [1:0]   fl_size;
  logic [3:0]   fl_pair;
  logic [10:0]  fl_index0;
  logic [10:0]  fl_index1;
  logic         wn_planar;
  logic [1:0]   wn_size;
  logic         wn_half;
  logic         wn_transposed;
  logic         wn_filtered;
  logic         wn_ext;
  logic [4:0]   wn_row;
  logic [6:0]   wn_start_a;
  logic [4:0]   wn_start_b;
  logic [10:0]  wn_clamp_a;
  logic [6:0]   wn_clamp_b;

  logic [11*MULTIPLIERS-1:0] lane_sample;
  logic [8*MULTIPLIERS-1:0]  lane_coef;
  logic [19:0]               dc_value;

  // SATD
  logic         ds_valid;
  logic         ds_ready;
  logic         ds_buf;
  logic [3:0]   ds_x4;
  logic [3:0]   ds_y4;
  logic [1:0]   ds_size;
  logic         ds_transposed;
  logic         ds_matrix;
  logic [6:0]   ds_mode;
  logic [7:0]   ds_tag;
  logic         ds_last_mode;
  logic         ds_last_block;
  logic         ds_empty;
  logic         arr_valid;
  logic [79:0]  arr_data;
  logic         arr_pop;
  logic         mip_valid;
  logic [79:0]  mip_data;
  logic         mip_pop;
  logic         cs_valid;
  logic [27:0]  cs_cost;
  logic         cs_matrix;
  logic [6:0]   cs_mode;
  logic [7:0]   cs_tag;
  logic [1:0]   cs_size;
  logic [3:0]   cs_x4;
  logic [3:0]   cs_y4;
  logic         cs_last_mode;
  logic         cs_empty;
  logic         kp_valid;
  logic         kp_keep;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         blk_sent;

  // Registers
  logic         matrix_en;
  logic         weights_ready;
  logic [7:0]   lambda;
  logic         wb_full;
  logic [7:0]   wb_addr;
  logic [255:0] wb_data;
  logic         wb_take;

  // kiln_mip, before and after the clamps
  logic         bd_we;
  logic         bd_half;
  logic         bd_side;
  logic [1:0]   bd_group;
  logic [1:0]   bd_size;
  logic [79:0]  bd_data;
  logic         pv_half;
  logic         pv_transposed;
  logic [87:0]  mip_pv_data;
  logic [9:0]   mip_pv_ptemp0;
  logic [87:0]  pv_data;
  logic [9:0]   pv_ptemp0;
  logic         wt_we;
  logic         wt_re;
  logic [7:0]   wt_raddr;
  logic [255:0] mip_wt_rdata;
  logic [255:0] wt_rdata;
  logic         rd_pending;
  logic         rd_pending_last;
  logic         rd_take;
  logic         rd_we;
  logic         rd_buf;
  logic [3:0]   rd_word;
  logic         rd_half;
  logic [1:0]   rd_size;
  logic         rd_transposed;
  logic [79:0]  rd_data;
  logic         up_en;
  logic         up_buf;
  logic [6:0]   up_beat;
  logic [79:0]  mip_up_data;
  logic [1:0]   mip_scan_out;
  logic [1:0]   scan_out_clamped;

  // ----------------------------------------------------------------
  // Sample path
  // ----------------------------------------------------------------

  kiln_ingest u_ingest (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_type       (src_type),
    .src_data       (src_data),
    .tile_wr_en     (tile_wr_en),
    .tile_wr_buf    (tile_wr_buf),
    .tile_wr_addr   (tile_wr_addr),
    .tile_wr_even   (tile_wr_even),
    .tile_wr_odd    (tile_wr_odd),
    .tile_wr_column (tile_wr_column),
    .nbr_wr_req     (nbr_wr_req),
    .nbr_wr_sel     (nbr_wr_sel),
    .nbr_wr_addr    (nbr_wr_addr),
    .nbr_wr_data    (nbr_wr_data),
    .nbr_wr_gnt     (nbr_wr_gnt),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_modes      (cmd_modes),
    .cmd_matrix     (cmd_matrix),
    .cmd_x4         (cmd_x4),
    .cmd_y4         (cmd_y4),
    .cmd_size       (cmd_size),
    .cmd_last       (cmd_last),
    .cmd_tag        (cmd_tag),
    .cmd_buf        (cmd_buf),
    .rel_valid      (rel_valid),
    .rel_buf        (rel_buf)
  );

  kiln_srcmem u_srcmem (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .wr_en     (tile_wr_en),
    .wr_buf    (tile_wr_buf),
    .wr_addr   (tile_wr_addr),
    .wr_even   (tile_wr_even),
    .wr_odd    (tile_wr_odd),
    .wr_column (tile_wr_column),
    .ra_en     (ra_en),
    .ra_buf    (ra_buf),
    .ra_odd    (ra_odd),
    .ra_addr   (ra_addr),
    .ra_data   (ra_data),
    .rb_req    (rb_req),
    .rb_buf    (rb_buf),
    .rb_odd    (rb_odd),
    .rb_addr   (rb_addr),
    .rb_data   (rb_data),
    .rb_column (rb_column)
  );

  kiln_nbrmem u_nbrmem (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .wr_req  (nbr_wr_req),
    .wr_sel  (nbr_wr_sel),
    .wr_addr (nbr_wr_addr),
    .wr_data (nbr_wr_data),
    .wr_gnt  (nbr_wr_gnt),
    .rd_en   (nb_rd_en),
    .rd_sel  (nb_rd_sel),
    .rd_addr (nb_rd_addr),
    .rd_data (nb_rd_data)
  );

  // ----------------------------------------------------------------
  // Prediction
  // ----------------------------------------------------------------

  kiln_sched u_sched (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_modes        (cmd_modes),
    .cmd_matrix       (cmd_matrix),
    .cmd_x4           (cmd_x4),
    .cmd_y4           (cmd_y4),
    .cmd_size         (cmd_size),
    .cmd_last         (cmd_last),
    .cmd_tag          (cmd_tag),
    .cmd_buf          (cmd_buf),
    .gs_valid         (gs_valid),
    .gs_busy          (gs_busy),
    .gs_half          (gs_half),
    .gs_buf           (gs_buf),
    .gs_x4            (gs_x4),
    .gs_y4            (gs_y4),
    .gs_size          (gs_size),
    .gd_valid         (gd_valid),
    .gd_half          (gd_half),
    .bl_valid         (bl_valid),
    .bl_slot          (bl_slot),
    .bl_half          (bl_half),
    .bl_size          (bl_size),
    .bl_done          (bl_done),
    .is_beat          (is_beat),
    .is_planar        (is_planar),
    .is_mode          (is_mode),
    .is_size          (is_size),
    .is_half          (is_half),
    .is_row           (is_row),
    .is_x0            (is_x0),
    .is_first         (is_first),
    .is_dc            (is_dc),
    .is_dc_half       (is_dc_half),
    .is_mx            (is_mx),
    .is_mx_addr       (is_mx_addr),
    .is_mx_buf        (is_mx_buf),
    .is_mx_word       (is_mx_word),
    .is_mx_transposed (is_mx_transposed),
    .ds_valid         (ds_valid),
    .ds_ready         (ds_ready),
    .ds_buf           (ds_buf),
    .ds_x4            (ds_x4),
    .ds_y4            (ds_y4),
    .ds_size          (ds_size),
    .ds_transposed    (ds_transposed),
    .ds_matrix        (ds_matrix),
    .ds_mode          (ds_mode),
    .ds_tag           (ds_tag),
    .ds_last_mode     (ds_last_mode),
    .ds_last_block    (ds_last_block),
    .ds_empty         (ds_empty),
    .arr_pop          (arr_pop),
    .mip_pop          (mip_pop),
    .rd_pending       (rd_pending),
    .rd_pending_last  (rd_pending_last),
    .rd_pending_buf   (rd_buf),
    .rd_pending_half  (rd_half),
    .rd_pending_size  (rd_size),
    .rd_transposed    (rd_transposed),
    .rd_take          (rd_take),
    .up_en            (up_en),
    .up_buf           (up_buf),
    .up_beat          (up_beat),
    .matrix_en        (matrix_en),
    .weights_ready    (weights_ready),
    .mip_ready        (mip_rst_n),
    .wb_full          (wb_full),
    .wb_take          (wb_take),
    .wt_we            (wt_we),
    .kp_valid         (kp_valid),
    .kp_keep          (kp_keep),
    .blk_sent         (blk_sent)
  );

  kiln_refgen #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_refgen (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .gs_valid      (gs_valid),
    .gs_busy       (gs_busy),
    .gs_half       (gs_half),
    .gs_buf        (gs_buf),
    .gs_x4         (gs_x4),
    .gs_y4         (gs_y4),
    .gs_size       (gs_size),
    .gd_valid      (gd_valid),
    .gd_half       (gd_half),
    .ra_ahead_en   (ra_ahead_en),
    .ra_ahead_buf  (ra_ahead_buf),
    .ra_ahead_odd  (ra_ahead_odd),
    .rb_req        (rb_req),
    .rb_buf        (rb_buf),
    .rb_odd        (rb_odd),
    .rb_addr       (rb_addr),
    .rb_data       (rb_data),
    .rb_column     (rb_column),
    .nb_rd_en      (nb_rd_en),
    .nb_rd_sel     (nb_rd_sel),
    .nb_rd_addr    (nb_rd_addr),
    .nb_rd_data    (nb_rd_data),
    .bl_valid      (bl_valid),
    .bl_slot       (bl_slot),
    .bl_half       (bl_half),
    .bl_size       (bl_size),
    .bl_done       (bl_done),
    .bd_we         (bd_we),
    .bd_half       (bd_half),
    .bd_side       (bd_side),
    .bd_group      (bd_group),
    .bd_size       (bd_size),
    .bd_data       (bd_data),
    .fl_valid      (fl_valid),
    .fl_half       (fl_half),
    .fl_transposed (fl_transposed),
    .fl_size       (fl_size),
    .fl_pair       (fl_pair),
    .fl_index0     (fl_index0),
    .fl_index1     (fl_index1),
    .wn_planar     (wn_planar),
    .wn_size       (wn_size),
    .wn_half       (wn_half),
    .wn_transposed (wn_transposed),
    .wn_filtered   (wn_filtered),
    .wn_ext        (wn_ext),
    .wn_row        (wn_row),
    .wn_start_a    (wn_start_a),
    .wn_start_b    (wn_start_b),
    .wn_clamp_a    (wn_clamp_a),
    .wn_clamp_b    (wn_clamp_b),
    .lane_sample   (lane_sample),
    .dc_value      (dc_value)
  );

  kiln_coef #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_coef (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .is_beat       (is_beat),
    .is_planar     (is_planar),
    .is_mode       (is_mode),
    .is_size       (is_size),
    .is_half       (is_half),
    .is_row        (is_row),
    .is_x0         (is_x0),
    .is_first      (is_first),
    .fl_valid      (fl_valid),
    .fl_half       (fl_half),
    .fl_transposed (fl_transposed),
    .fl_size       (fl_size),
    .fl_pair       (fl_pair),
    .fl_index0     (fl_index0),
    .fl_index1     (fl_index1),
    .wn_planar     (wn_planar),
    .wn_size       (wn_size),
    .wn_half       (wn_half),
    .wn_transposed (wn_transposed),
    .wn_filtered   (wn_filtered),
    .wn_ext        (wn_ext),
    .wn_row        (wn_row),
    .wn_start_a    (wn_start_a),
    .wn_start_b    (wn_start_b),
    .wn_clamp_a    (wn_clamp_a),
    .wn_clamp_b    (wn_clamp_b),
    .lane_coef     (lane_coef)
  );

  kiln_array #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_array (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .is_beat          (is_beat),
    .is_planar        (is_planar),
    .is_size          (is_size),
    .is_half          (is_half),
    .is_dc            (is_dc),
    .is_dc_half       (is_dc_half),
    .is_mx            (is_mx),
    .is_mx_addr       (is_mx_addr),
    .is_mx_buf        (is_mx_buf),
    .is_mx_word       (is_mx_word),
    .is_mx_transposed (is_mx_transposed),
    .lane_sample      (lane_sample),
    .lane_coef        (lane_coef),
    .dc_value         (dc_value),
    .pv_half          (pv_half),
    .pv_transposed    (pv_transposed),
    .pv_data          (pv_data),
    .pv_ptemp0        (pv_ptemp0),
    .wt_re            (wt_re),
    .wt_raddr         (wt_raddr),
    .wt_rdata         (wt_rdata),
    .rd_pending       (rd_pending),
    .rd_pending_last  (rd_pending_last),
    .rd_take          (rd_take),
    .rd_we            (rd_we),
    .rd_buf           (rd_buf),
    .rd_word          (rd_word),
    .rd_half          (rd_half),
    .rd_size          (rd_size),
    .rd_transposed    (rd_transposed),
    .rd_data          (rd_data),
    .arr_valid        (arr_valid),
    .arr_data         (arr_data)
  );

  // ----------------------------------------------------------------
  // Matrix-intra partition and its clamps
  // ----------------------------------------------------------------

  kiln_mip u_mip (
    .clk           (clk),
    .rst_n         (mip_rst_n),
    .bd_we         (bd_we),
    .bd_half       (bd_half),
    .bd_side       (bd_side),
    .bd_group      (bd_group),
    .bd_size       (bd_size),
    .bd_data       (bd_data),
    .pv_half       (pv_half),
    .pv_transposed (pv_transposed),
    .pv_data       (mip_pv_data),
    .pv_ptemp0     (mip_pv_ptemp0),
    .wt_we         (wt_we),
    .wt_waddr      (wb_addr),
    .wt_wdata      (wb_data),
    .wt_re         (wt_re),
    .wt_raddr      (wt_raddr),
    .wt_rdata      (mip_wt_rdata),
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
    .up_data       (mip_up_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:14]),
    .scan_out      (mip_scan_out)
  );

  kiln_clamp #(
    .WIDTH (256)
  ) u_wt_clamp (
    .enable (pwr_mip_iso_n),
    .d      (mip_wt_rdata),
    .q      (wt_rdata)
  );

  kiln_clamp #(
    .WIDTH (88)
  ) u_pv_clamp (
    .enable (pwr_mip_iso_n),
    .d      (mip_pv_data),
    .q      (pv_data)
  );

  kiln_clamp #(
    .WIDTH (10)
  ) u_ptemp_clamp (
    .enable (pwr_mip_iso_n),
    .d      (mip_pv_ptemp0),
    .q      (pv_ptemp0)
  );

  kiln_clamp #(
    .WIDTH (80)
  ) u_up_clamp (
    .enable (pwr_mip_iso_n),
    .d      (mip_up_data),
    .q      (mip_data)
  );

  kiln_clamp #(
    .WIDTH (2)
  ) u_scan_clamp (
    .enable (pwr_mip_iso_n),
    .d      (mip_scan_out),
    .q      (scan_out_clamped)
  );

  // The beat valid is the drain issue delayed here, never a kiln_mip
  // output, so that isolation cannot stop the stream.
  logic [UP_LATENCY-1:0] up_line;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      up_line <= '0;
    else
      up_line <= {up_line[UP_LATENCY-2:0], up_en};
  end

  assign mip_valid = up_line[UP_LATENCY-1];

  // ----------------------------------------------------------------
  // Cost, ranking and output
  // ----------------------------------------------------------------

  kiln_satd u_satd (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ds_valid      (ds_valid),
    .ds_ready      (ds_ready),
    .ds_buf        (ds_buf),
    .ds_x4         (ds_x4),
    .ds_y4         (ds_y4),
    .ds_size       (ds_size),
    .ds_transposed (ds_transposed),
    .ds_matrix     (ds_matrix),
    .ds_mode       (ds_mode),
    .ds_tag        (ds_tag),
    .ds_last_mode  (ds_last_mode),
    .ds_last_block (ds_last_block),
    .ds_empty      (ds_empty),
    .arr_valid     (arr_valid),
    .arr_data      (arr_data),
    .arr_pop       (arr_pop),
    .mip_valid     (mip_valid),
    .mip_data      (mip_data),
    .mip_pop       (mip_pop),
    .lambda        (lambda),
    .ra_ahead_en   (ra_ahead_en),
    .ra_ahead_buf  (ra_ahead_buf),
    .ra_ahead_odd  (ra_ahead_odd),
    .ra_en         (ra_en),
    .ra_buf        (ra_buf),
    .ra_odd        (ra_odd),
    .ra_addr       (ra_addr),
    .ra_data       (ra_data),
    .rel_valid     (rel_valid),
    .rel_buf       (rel_buf),
    .cs_valid      (cs_valid),
    .cs_cost       (cs_cost),
    .cs_matrix     (cs_matrix),
    .cs_mode       (cs_mode),
    .cs_tag        (cs_tag),
    .cs_size       (cs_size),
    .cs_x4         (cs_x4),
    .cs_y4         (cs_y4),
    .cs_last_mode  (cs_last_mode),
    .cs_empty      (cs_empty)
  );

  kiln_sorter u_sorter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cs_valid     (cs_valid),
    .cs_cost      (cs_cost),
    .cs_matrix    (cs_matrix),
    .cs_mode      (cs_mode),
    .cs_tag       (cs_tag),
    .cs_size      (cs_size),
    .cs_x4        (cs_x4),
    .cs_y4        (cs_y4),
    .cs_last_mode (cs_last_mode),
    .cs_empty     (cs_empty),
    .kp_valid     (kp_valid),
    .kp_keep      (kp_keep),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data)
  );

  kiln_candout u_candout (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .blk_sent   (blk_sent)
  );

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------

  kiln_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_side_rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .matrix_en     (matrix_en),
    .weights_ready (weights_ready),
    .lambda        (lambda),
    .wb_full       (wb_full),
    .wb_addr       (wb_addr),
    .wb_data       (wb_data),
    .wb_take       (wb_take),
    .mip_in_reset  (!mip_rst_n),
    .mip_isolated  (!iso_n_sync),
    .blk_sent      (blk_sent)
  );

  // ----------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------

  // Chains are stitched after synthesis; only the kiln_mip chains exist
  // as ports in RTL.
  assign scan_out = {1'b0, scan_out_clamped, 14'd0};

endmodule
