// Testbench of the candidate window and ranking array against the model's ranking.
module array_tb #(
  parameter int CAND_COLS = 3
);

  localparam int CANDIDATES = 10 * CAND_COLS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // STIMULUS
  logic [399:0] record;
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
  logic [58:0]  cur_set;

  assign col_vec = record[319:0];
  assign cur_set = record[378:320];
  assign col_inside = record[383:379];
  assign col_valid = record[384];
  assign col_frame_start = record[385];
  assign sb_valid = record[386];
  assign sb_hx = record[387];
  assign sb_hy = record[388];
  assign sb_row_start = record[389];
  assign sb_frame_start = record[390];
  assign sb_frame_end = record[391];

  // DESIGN
  logic                       win_valid;
  logic                       win_hx;
  logic                       win_hy;
  logic                       win_row_start;
  logic                       win_frame_start;
  logic                       win_frame_end;
  logic [CANDIDATES-1:0]      win_live;
  logic [5*CAND_COLS-1:0]     win_known;
  logic [13*CANDIDATES-1:0]   win_mv_x;
  logic [12*CANDIDATES-1:0]   win_mv_y;
  logic [6*CANDIDATES-1:0]    win_conf;
  logic [8*CANDIDATES-1:0]    win_dx;
  logic [8*CANDIDATES-1:0]    win_dy;
  logic                       rk_valid;
  logic                       rk_hx;
  logic                       rk_hy;
  logic                       rk_row_start;
  logic                       rk_frame_start;
  logic                       rk_frame_end;
  logic                       rk_has_fg;
  logic                       rk_has_bg;
  logic [5:0]                 rk_fg_index;
  logic [5:0]                 rk_bg_index;
  logic [5:0]                 rk_fg_conf;
  logic [5:0]                 rk_bg_conf;
  logic [15:0]                rk_growth;
  logic [5*CAND_COLS-1:0]     win_beyond_y;
  logic [110*CAND_COLS-1:0]   win_sum;
  logic [110*CAND_COLS-1:0]   win_difference;
  logic [25*CAND_COLS-1:0]    win_step_x;
  logic [25*CAND_COLS-1:0]    win_step_y;
  logic [7:0]                 win_diff_thr;

  cand_window #(
    .CAND_COLS (CAND_COLS)
  ) u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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

  proj_rank #(
    .CAND_COLS (CAND_COLS)
  ) u_rank (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .cur_set         (cur_set),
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

  // LATENCY
  // A result leaves 5 cycles after its entry (cycles 3 to 7).
  int cycle = 0;
  int issued[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && sb_valid) begin
      issued.push_back(cycle);
    end
  end

  // RESULT CHECK
  logic [46:0] observed;
  logic [46:0] wanted;
  int          expected_file;
  int          checked = 0;
  int          errors = 0;
  int          entries = 0;
  int          results = 0;

  assign observed = {rk_frame_end, rk_frame_start, rk_row_start, rk_hy, rk_hx,
                     rk_has_fg, rk_has_bg, rk_fg_index, rk_bg_index, rk_fg_conf,
                     rk_bg_conf, rk_growth};

  always @(negedge clk) begin
    if (rst_n && rk_valid) begin
      results++;
      if (issued.size() == 0 || cycle - issued.pop_front() != 5) begin
        $display("ERROR result %0d does not leave 5 cycles after its entry", results);
        errors++;
      end
      if ($fscanf(expected_file, "%h\n", wanted) != 1) begin
        $display("ERROR result %0d has no expected entry", results);
        errors++;
      end else begin
        checked++;
        if (observed !== wanted) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR cycle %0d result %0d: observed %012h expected %012h", cycle, results, observed, wanted);
          end
        end
      end
    end
  end

  // DRIVER
  string stimulus_path;
  string expected_path;
  int    stimulus_file;
  int    sent = 0;

  initial begin
    record = '0;
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "give +stimulus=FILE and +expected=FILE");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    expected_file = $fopen(expected_path, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open %s or %s", stimulus_path, expected_path);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while ($fscanf(stimulus_file, "%h\n", record) == 1) begin
      sent++;
      entries += int'(record[386]);
      @(negedge clk);
    end
    record = '0;
    repeat (10) @(negedge clk);

    $display("CAND_COLS %0d: %0d cycles, %0d sub-blocks, %0d results checked, %0d errors",
             CAND_COLS, sent, entries, checked, errors);
    if (errors != 0 || checked != entries || checked == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
