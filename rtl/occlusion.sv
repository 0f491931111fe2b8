// Occlusion classifier for the extrapolation side of a frame-rate converter.
module occlusion #(
  parameter int CAND_COLS = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        vec_valid,
  input  logic        vec_sof,
  input  logic [63:0] vec_data,
  output logic        vec_ready,

  output logic        lab_valid,
  output logic        lab_sof,
  output logic [39:0] lab_data,
  input  logic        lab_ready,

  input  logic        hist_in_valid,
  input  logic        hist_in_sof,
  input  logic [31:0] hist_in_data,
  output logic        hist_in_ready,

  output logic        hist_out_valid,
  output logic        hist_out_sof,
  output logic [31:0] hist_out_data,
  input  logic        hist_out_ready,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // RESETS

  logic core_reset_n;
  logic reg_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_reset_n)
  );

  // Scan chains are stitched in the flow.
  assign scan_out = 8'd0;

  // REGISTER PORT

  logic [58:0] committed_set;
  logic        commit_pending;
  logic        commit_take;

  reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .committed_set  (committed_set),
    .commit_pending (commit_pending),
    .commit_take    (commit_take)
  );

  // VECTOR INGEST

  logic        fq_push;
  logic [58:0] fq_push_set;
  logic        fq_full;
  logic [3:0]  rows_written;
  logic [3:0]  rows_done;
  logic        wr_west_valid;
  logic [2:0]  wr_west_slot;
  logic [8:0]  wr_west_address;
  logic [63:0] wr_west_data;
  logic        wr_east_valid;
  logic [2:0]  wr_east_slot;
  logic [8:0]  wr_east_address;
  logic [63:0] wr_east_data;

  vec_ingest u_vec_ingest (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .vec_valid       (vec_valid),
    .vec_sof         (vec_sof),
    .vec_data        (vec_data),
    .vec_ready       (vec_ready),
    .committed_set   (committed_set),
    .commit_pending  (commit_pending),
    .commit_take     (commit_take),
    .fq_push         (fq_push),
    .fq_push_set     (fq_push_set),
    .fq_full         (fq_full),
    .rows_done       (rows_done),
    .rows_written    (rows_written),
    .wr_west_valid   (wr_west_valid),
    .wr_west_slot    (wr_west_slot),
    .wr_west_address (wr_west_address),
    .wr_west_data    (wr_west_data),
    .wr_east_valid   (wr_east_valid),
    .wr_east_slot    (wr_east_slot),
    .wr_east_address (wr_east_address),
    .wr_east_data    (wr_east_data)
  );

  // FRAME SETTINGS QUEUE

  logic        fq_valid;
  logic [58:0] fq_set;
  logic        fq_pop;
  logic        hw_valid;
  logic [58:0] hw_set;
  logic        hw_take;

  frame_queue u_frame_queue (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .push        (fq_push),
    .push_set    (fq_push_set),
    .full        (fq_full),
    .issue_valid (fq_valid),
    .issue_set   (fq_set),
    .issue_pop   (fq_pop),
    .hw_valid    (hw_valid),
    .hw_set      (hw_set),
    .hw_take     (hw_take)
  );

  // ISSUE POINT

  logic        p_avail;
  logic        u_avail;
  logic        lab_avail;
  logic        iss_valid;
  logic        iss_pair;
  logic        iss_hist;
  logic [58:0] cur_set;
  logic [7:0]  rd_enable;
  logic [8:0]  rd_column;
  logic [2:0]  rd_base_slot;
  logic [4:0]  rd_inside;
  logic        rd_col_valid;
  logic        rd_col_frame_start;
  logic        rd_sb_valid;
  logic        rd_sb_hx;
  logic        rd_sb_hy;
  logic        rd_sb_row_start;
  logic        rd_sb_frame_start;
  logic        rd_sb_frame_end;

  issue_ctrl #(
    .CAND_COLS (CAND_COLS)
  ) u_issue_ctrl (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .fq_valid           (fq_valid),
    .fq_set             (fq_set),
    .fq_pop             (fq_pop),
    .rows_written       (rows_written),
    .rows_done          (rows_done),
    .p_avail            (p_avail),
    .u_avail            (u_avail),
    .lab_avail          (lab_avail),
    .iss_valid          (iss_valid),
    .iss_pair           (iss_pair),
    .iss_hist           (iss_hist),
    .cur_set            (cur_set),
    .rd_enable          (rd_enable),
    .rd_column          (rd_column),
    .rd_base_slot       (rd_base_slot),
    .rd_inside          (rd_inside),
    .rd_col_valid       (rd_col_valid),
    .rd_col_frame_start (rd_col_frame_start),
    .rd_sb_valid        (rd_sb_valid),
    .rd_sb_hx           (rd_sb_hx),
    .rd_sb_hy           (rd_sb_hy),
    .rd_sb_row_start    (rd_sb_row_start),
    .rd_sb_frame_start  (rd_sb_frame_start),
    .rd_sb_frame_end    (rd_sb_frame_end)
  );

  // BAND BUFFERS

  logic         col_valid;
  logic         col_frame_start;
  logic [319:0] col_vec;
  logic [4:0]   col_inside;
  logic         sb_valid;
  logic         sb_hx;
  logic         sb_hy;
  logic         sb_row_start;
  logic         sb_frame_start;
  logic         sb_frame_end;

  band_buffer u_band_buffer (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .wr_west_valid      (wr_west_valid),
    .wr_west_slot       (wr_west_slot),
    .wr_west_address    (wr_west_address),
    .wr_west_data       (wr_west_data),
    .wr_east_valid      (wr_east_valid),
    .wr_east_slot       (wr_east_slot),
    .wr_east_address    (wr_east_address),
    .wr_east_data       (wr_east_data),
    .rd_enable          (rd_enable),
    .rd_column          (rd_column),
    .rd_base_slot       (rd_base_slot),
    .rd_inside          (rd_inside),
    .rd_col_valid       (rd_col_valid),
    .rd_col_frame_start (rd_col_frame_start),
    .rd_sb_valid        (rd_sb_valid),
    .rd_sb_hx           (rd_sb_hx),
    .rd_sb_hy           (rd_sb_hy),
    .rd_sb_row_start    (rd_sb_row_start),
    .rd_sb_frame_start  (rd_sb_frame_start),
    .rd_sb_frame_end    (rd_sb_frame_end),
    .col_valid          (col_valid),
    .col_frame_start    (col_frame_start),
    .col_vec            (col_vec),
    .col_inside         (col_inside),
    .sb_valid           (sb_valid),
    .sb_hx              (sb_hx),
    .sb_hy              (sb_hy),
    .sb_row_start       (sb_row_start),
    .sb_frame_start     (sb_frame_start),
    .sb_frame_end       (sb_frame_end)
  );

  // CANDIDATE WINDOW

  logic                      win_valid;
  logic                      win_hx;
  logic                      win_hy;
  logic                      win_row_start;
  logic                      win_frame_start;
  logic                      win_frame_end;
  logic [10*CAND_COLS-1:0]   win_live;
  logic [5*CAND_COLS-1:0]    win_known;
  logic [130*CAND_COLS-1:0]  win_mv_x;
  logic [120*CAND_COLS-1:0]  win_mv_y;
  logic [60*CAND_COLS-1:0]   win_conf;
  logic [80*CAND_COLS-1:0]   win_dx;
  logic [80*CAND_COLS-1:0]   win_dy;
  logic [5*CAND_COLS-1:0]    win_beyond_y;
  logic [110*CAND_COLS-1:0]  win_sum;
  logic [110*CAND_COLS-1:0]  win_difference;
  logic [25*CAND_COLS-1:0]   win_step_x;
  logic [25*CAND_COLS-1:0]   win_step_y;
  logic [7:0]                win_diff_thr;

  cand_window #(
    .CAND_COLS (CAND_COLS)
  ) u_cand_window (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .col_valid       (col_valid),
    .col_frame_start (col_frame_start),
    .col_vec         (col_vec),
    .col_inside      (col_inside),
    .sb_valid        (sb_valid),
    .sb_hx           (sb_hx),
    .sb_hy           (sb_hy),
    .sb_row_start    (sb_row_start),
    .sb_frame_start  (sb_frame_start),
    .sb_frame_end    (sb_frame_end),
    .cur_set         (cur_set),
    .win_valid       (win_valid),
    .win_hx          (win_hx),
    .win_hy          (win_hy),
    .win_row_start   (win_row_start),
    .win_frame_start (win_frame_start),
    .win_frame_end   (win_frame_end),
    .win_live        (win_live),
    .win_known       (win_known),
    .win_mv_x        (win_mv_x),
    .win_mv_y        (win_mv_y),
    .win_conf        (win_conf),
    .win_dx          (win_dx),
    .win_dy          (win_dy),
    .win_beyond_y    (win_beyond_y),
    .win_sum         (win_sum),
    .win_difference  (win_difference),
    .win_step_x      (win_step_x),
    .win_step_y      (win_step_y),
    .win_diff_thr    (win_diff_thr)
  );

  // PROJECTION AND RANKING

  logic        rk_valid;
  logic        rk_hx;
  logic        rk_hy;
  logic        rk_row_start;
  logic        rk_frame_start;
  logic        rk_frame_end;
  logic        rk_has_fg;
  logic        rk_has_bg;
  logic [5:0]  rk_fg_index;
  logic [5:0]  rk_bg_index;
  logic [5:0]  rk_fg_conf;
  logic [5:0]  rk_bg_conf;
  logic [15:0] rk_growth;

  proj_rank #(
    .CAND_COLS (CAND_COLS)
  ) u_proj_rank (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .cur_set         (cur_set),
    .win_valid       (win_valid),
    .win_hx          (win_hx),
    .win_hy          (win_hy),
    .win_row_start   (win_row_start),
    .win_frame_start (win_frame_start),
    .win_frame_end   (win_frame_end),
    .win_live        (win_live),
    .win_known       (win_known),
    .win_mv_x        (win_mv_x),
    .win_mv_y        (win_mv_y),
    .win_conf        (win_conf),
    .win_dx          (win_dx),
    .win_dy          (win_dy),
    .win_beyond_y    (win_beyond_y),
    .win_sum         (win_sum),
    .win_difference  (win_difference),
    .win_step_x      (win_step_x),
    .win_step_y      (win_step_y),
    .win_diff_thr    (win_diff_thr),
    .rk_valid        (rk_valid),
    .rk_hx           (rk_hx),
    .rk_hy           (rk_hy),
    .rk_row_start    (rk_row_start),
    .rk_frame_start  (rk_frame_start),
    .rk_frame_end    (rk_frame_end),
    .rk_has_fg       (rk_has_fg),
    .rk_has_bg       (rk_has_bg),
    .rk_fg_index     (rk_fg_index),
    .rk_bg_index     (rk_bg_index),
    .rk_fg_conf      (rk_fg_conf),
    .rk_bg_conf      (rk_bg_conf),
    .rk_growth       (rk_growth)
  );

  // BOUNDARY TRACKER

  logic        tk_valid;
  logic        tk_frame_start;
  logic        tk_has_bg;
  logic [5:0]  tk_fg_index;
  logic [5:0]  tk_bg_index;
  logic [5:0]  tk_fg_conf;
  logic [5:0]  tk_bg_conf;
  logic [15:0] tk_r;

  boundary_tracker u_boundary_tracker (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rk_valid       (rk_valid),
    .rk_hx          (rk_hx),
    .rk_hy          (rk_hy),
    .rk_row_start   (rk_row_start),
    .rk_frame_start (rk_frame_start),
    .rk_frame_end   (rk_frame_end),
    .rk_has_fg      (rk_has_fg),
    .rk_has_bg      (rk_has_bg),
    .rk_fg_index    (rk_fg_index),
    .rk_bg_index    (rk_bg_index),
    .rk_fg_conf     (rk_fg_conf),
    .rk_bg_conf     (rk_bg_conf),
    .rk_growth      (rk_growth),
    .cur_set        (cur_set),
    .iss_valid      (iss_valid),
    .iss_pair       (iss_pair),
    .iss_hist       (iss_hist),
    .p_avail        (p_avail),
    .u_avail        (u_avail),
    .hw_valid       (hw_valid),
    .hw_set         (hw_set),
    .hw_take        (hw_take),
    .hist_in_valid  (hist_in_valid),
    .hist_in_sof    (hist_in_sof),
    .hist_in_data   (hist_in_data),
    .hist_in_ready  (hist_in_ready),
    .hist_out_valid (hist_out_valid),
    .hist_out_sof   (hist_out_sof),
    .hist_out_data  (hist_out_data),
    .hist_out_ready (hist_out_ready),
    .tk_valid       (tk_valid),
    .tk_frame_start (tk_frame_start),
    .tk_has_bg      (tk_has_bg),
    .tk_fg_index    (tk_fg_index),
    .tk_bg_index    (tk_bg_index),
    .tk_fg_conf     (tk_fg_conf),
    .tk_bg_conf     (tk_bg_conf),
    .tk_r           (tk_r)
  );

  // LABEL FORMATTER

  label_formatter u_label_formatter (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .cur_set        (cur_set),
    .iss_valid      (iss_valid),
    .lab_avail      (lab_avail),
    .tk_valid       (tk_valid),
    .tk_frame_start (tk_frame_start),
    .tk_has_bg      (tk_has_bg),
    .tk_fg_index    (tk_fg_index),
    .tk_bg_index    (tk_bg_index),
    .tk_fg_conf     (tk_fg_conf),
    .tk_bg_conf     (tk_bg_conf),
    .tk_r           (tk_r),
    .lab_valid      (lab_valid),
    .lab_sof        (lab_sof),
    .lab_data       (lab_data),
    .lab_ready      (lab_ready)
  );

endmodule
