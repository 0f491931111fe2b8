// Candidate window of both fields, with the projected displacement of every vector.
module cand_window #(
  parameter int CAND_COLS = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // COLUMN ENTRY
  input  logic                       col_valid,
  input  logic                       col_frame_start,
  input  logic [319:0]               col_vec,
  input  logic [4:0]                 col_inside,
  input  logic                       sb_valid,
  input  logic                       sb_hx,
  input  logic                       sb_hy,
  input  logic                       sb_row_start,
  input  logic                       sb_frame_start,
  input  logic                       sb_frame_end,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [58:0]                cur_set,
  /* verilator lint_on UNUSEDSIGNAL */

  // WINDOW
  output logic                       win_valid,
  output logic                       win_hx,
  output logic                       win_hy,
  output logic                       win_row_start,
  output logic                       win_frame_start,
  output logic                       win_frame_end,
  output logic [10*CAND_COLS-1:0]    win_live,   // valid, inside the frame, displacement within +-127
  output logic [5*CAND_COLS-1:0]     win_known,  // field 0: valid and inside the frame
  output logic [130*CAND_COLS-1:0]   win_mv_x,
  output logic [120*CAND_COLS-1:0]   win_mv_y,
  output logic [60*CAND_COLS-1:0]    win_conf,
  output logic [80*CAND_COLS-1:0]    win_dx,
  output logic [80*CAND_COLS-1:0]    win_dy,
  output logic [5*CAND_COLS-1:0]     win_beyond_y,  // field 0: dy beyond +-127
  output logic [110*CAND_COLS-1:0]   win_sum,         // mv_x + mv_y, clipped to 11 bits
  output logic [110*CAND_COLS-1:0]   win_difference,  // mv_x - mv_y, likewise
  output logic [25*CAND_COLS-1:0]    win_step_x,  // field 1: whole blocks moved by t-1, part flag
  output logic [25*CAND_COLS-1:0]    win_step_y,
  output logic [7:0]                 win_diff_thr
);

  localparam logic [14:0] PHASE_RESET_DIGITS = 15'h2110;  // 128 = 256 - 2 * 64
  localparam bit ODD_SHIFT = (CAND_COLS % 2) == 0;

  // PROJECTOR PHASE
  // The phase is kept as its five radix-4 digits.
  logic [9:0]  frame_phase;
  logic [14:0] frame_digits;  // negative, two, one
  logic [14:0] phase_digits;

  assign frame_phase = {1'b0, cur_set[9:1]};

  for (genvar digit = 0; digit < 5; digit++) begin : encoder
    logic [2:0] triple;

    if (digit == 0) begin : lowest
      assign triple = {frame_phase[1:0], 1'b0};
    end else begin : upper
      assign triple = frame_phase[2*digit-1 +: 3];
    end

    assign frame_digits[digit] = triple[0] ^ triple[1];
    assign frame_digits[5 + digit] = (triple == 3'b011) || (triple == 3'b100);
    assign frame_digits[10 + digit] = triple[2];
  end

  // The digits follow cur_set from the last sub-block of a frame until the
  // next frame's first column, so the multiply never waits on a select.
  logic [14:0] ahead_digits;
  logic        between_frames;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_digits <= PHASE_RESET_DIGITS;
      between_frames <= 1'b1;
      phase_digits <= PHASE_RESET_DIGITS;
    end else begin
      ahead_digits <= frame_digits;
      if (col_frame_start) begin
        between_frames <= 1'b0;
      end else if (sb_valid && sb_frame_end) begin
        between_frames <= 1'b1;
      end
      if (!col_frame_start && (between_frames || (sb_valid && sb_frame_end))) begin
        phase_digits <= ahead_digits;
      end
    end
  end

  // The timing constraints give the phase digits two cycles into the window,
  // because they load only between frames and cur_set moves at least three
  // cycles before a frame's first column. This check holds the design to that.
  logic [14:0] settled_digits;

  always_ff @(posedge clk) begin
    settled_digits <= phase_digits;
  end

  always_ff @(posedge clk) begin
    if (rst_n && col_valid) begin
      assert (phase_digits == settled_digits)
        else $error("projector phase changed in the cycle before a column entry");
    end
  end

  // COLUMN PROJECTORS
  logic [9:0]  entry_live;
  logic [9:0]  entry_near;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  entry_near_y;   // kept for field 0 only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [79:0] entry_dx;
  logic [79:0] entry_dy;

  for (genvar entry = 0; entry < 10; entry++) begin : projector
    vector_projector #(
      .OLDER    (entry >= 5),
      .SATURATE (entry == 2)
    ) u_projector (
      .digit_one      (phase_digits[4:0]),
      .digit_two      (phase_digits[9:5]),
      .digit_negative (phase_digits[14:10]),
      .mv_x           (col_vec[32*entry +: 13]),
      .mv_y           (col_vec[32*entry + 13 +: 12]),
      .dx             (entry_dx[8*entry +: 8]),
      .dy             (entry_dy[8*entry +: 8]),
      .near           (entry_near[entry]),
      .near_y         (entry_near_y[entry])
    );

    assign entry_live[entry] = col_inside[entry % 5] & col_vec[32*entry + 31] & entry_near[entry];
  end

  // OLDER-FIELD VECTORS
  // An older-field vector that covers is within +-96 quarter pixels, because its
  // multiplier is at least 256. Those vectors are clamped to 8 bits, so the
  // upper bits of their window and pipeline copies merge into one sign flop.
  logic [129:0] entry_mv_x;
  logic [119:0] entry_mv_y;

  for (genvar entry = 0; entry < 10; entry++) begin : clamp
    logic [12:0] mv_x;
    logic [11:0] mv_y;

    assign mv_x = col_vec[32*entry +: 13];
    assign mv_y = col_vec[32*entry + 13 +: 12];

    if (entry < 5) begin : previous
      assign entry_mv_x[13*entry +: 13] = mv_x;
      assign entry_mv_y[12*entry +: 12] = mv_y;
    end else begin : older
      always_comb begin
        if (mv_x[12:7] == {6{mv_x[12]}}) begin
          entry_mv_x[13*entry +: 13] = mv_x;
        end else begin
          entry_mv_x[13*entry +: 13] = {{6{mv_x[12]}}, {7{~mv_x[12]}}};
        end
      end

      always_comb begin
        if (mv_y[11:7] == {5{mv_y[11]}}) begin
          entry_mv_y[12*entry +: 12] = mv_y;
        end else begin
          entry_mv_y[12*entry +: 12] = {{5{mv_y[11]}}, {7{~mv_y[11]}}};
        end
      end
    end
  end

  // OLDER-FIELD STEPS
  // Whole blocks that an older vector moves by t-1, mv >>> 5, and whether it moves a part
  // of a block too, from the clamped byte. Only a vector within +-127 can cover, so the
  // clamp never changes a step that is used.
  logic [24:0] entry_step_x;
  logic [24:0] entry_step_y;

  for (genvar entry = 5; entry < 10; entry++) begin : step
    assign entry_step_x[5*(entry-5) +: 5] = {|entry_mv_x[13*entry +: 5], entry_mv_x[13*entry + 7],
                                             entry_mv_x[13*entry + 5 +: 3]};
    assign entry_step_y[5*(entry-5) +: 5] = {|entry_mv_y[12*entry +: 5], entry_mv_y[12*entry + 7],
                                             entry_mv_y[12*entry + 5 +: 3]};
  end

  // WINDOW SHIFT
  // An entry that carries the column before it again reloads the newest window column in
  // place and the older columns hold, so the two column groups have their own clock gates.
  logic column_reload;
  logic window_shift;
  logic window_clk;
  logic newest_clk;

  if (ODD_SHIFT) begin : even_reloads
    assign column_reload = col_valid && sb_valid && !sb_hx && !sb_row_start;
  end else begin : odd_reloads
    assign column_reload = col_valid && sb_valid && sb_hx;
  end
  assign window_shift = col_valid && !column_reload;

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_shift),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  clock_gate u_newest_gate (
    .clk       (clk),
    .enable    (col_valid),
    .scan_en   (scan_en),
    .gated_clk (newest_clk)
  );

  for (genvar entry = 0; entry < 10; entry++) begin : window_row
    for (genvar column = 0; column < CAND_COLS; column++) begin : window_column
      localparam int INDEX = entry * CAND_COLS + column;

      logic        live_next;
      logic [12:0] mv_x_next;
      logic [11:0] mv_y_next;
      logic [5:0]  conf_next;
      logic [7:0]  dx_next;
      logic [7:0]  dy_next;
      logic        column_clk;
      logic        live_q;
      logic [12:0] mv_x_q;
      logic [11:0] mv_y_q;
      logic [5:0]  conf_q;
      logic [7:0]  dx_q;
      logic [7:0]  dy_q;

      if (column == CAND_COLS - 1) begin : entering
        assign column_clk = newest_clk;
        assign live_next = entry_live[entry];
        assign mv_x_next = entry_mv_x[13*entry +: 13];
        assign mv_y_next = entry_mv_y[12*entry +: 12];
        assign conf_next = col_vec[32*entry + 25 +: 6];
        assign dx_next = entry_dx[8*entry +: 8];
        assign dy_next = entry_dy[8*entry +: 8];
      end else begin : shifting
        assign column_clk = window_clk;
        assign live_next = win_live[INDEX+1];
        assign mv_x_next = win_mv_x[13*(INDEX+1) +: 13];
        assign mv_y_next = win_mv_y[12*(INDEX+1) +: 12];
        assign conf_next = win_conf[6*(INDEX+1) +: 6];
        assign dx_next = win_dx[8*(INDEX+1) +: 8];
        assign dy_next = win_dy[8*(INDEX+1) +: 8];
      end

      always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
          live_q <= 1'b0;
        end else begin
          live_q <= live_next;
        end
      end

      always_ff @(posedge column_clk) begin
        mv_x_q <= mv_x_next;
        mv_y_q <= mv_y_next;
        conf_q <= conf_next;
        dx_q <= dx_next;
        dy_q <= dy_next;
      end

      assign win_live[INDEX] = live_q;
      assign win_mv_x[13*INDEX +: 13] = mv_x_q;
      assign win_mv_y[12*INDEX +: 12] = mv_y_q;
      assign win_conf[6*INDEX +: 6] = conf_q;
      assign win_dx[8*INDEX +: 8] = dx_q;
      assign win_dy[8*INDEX +: 8] = dy_q;
    end
  end

  for (genvar entry = 0; entry < 5; entry++) begin : step_row
    for (genvar column = 0; column < CAND_COLS; column++) begin : step_column
      localparam int INDEX = entry * CAND_COLS + column;

      logic [4:0] step_x_q;
      logic [4:0] step_y_q;

      if (column == CAND_COLS - 1) begin : entering
        always_ff @(posedge newest_clk) begin
          step_x_q <= entry_step_x[5*entry +: 5];
          step_y_q <= entry_step_y[5*entry +: 5];
        end
      end else begin : shifting
        always_ff @(posedge window_clk) begin
          step_x_q <= win_step_x[5*(INDEX+1) +: 5];
          step_y_q <= win_step_y[5*(INDEX+1) +: 5];
        end
      end

      assign win_step_x[5*INDEX +: 5] = step_x_q;
      assign win_step_y[5*INDEX +: 5] = step_y_q;
    end
  end

  // SUMS AND DIFFERENCES
  // The older field's agreement compares the newer field's with bounds formed from the
  // older field's, so both are formed at entry, out of the ranking's first cycle. A vector
  // beyond +-511 on either axis agrees with no older vector within +-128, so each axis is
  // clipped to 10 bits first, and the 11-bit sums then change no result. The older field's
  // clamped vectors give exact sums wherever they can cover.
  logic [109:0] entry_sum;
  logic [109:0] entry_difference;

  for (genvar entry = 0; entry < 10; entry++) begin : sum
    logic [12:0] mv_x;
    logic [11:0] mv_y;
    logic [10:0] near_x;
    logic [10:0] near_y;

    assign mv_x = entry_mv_x[13*entry +: 13];
    assign mv_y = entry_mv_y[12*entry +: 12];
    assign near_x = (mv_x[12:9] == {4{mv_x[12]}}) ? {mv_x[9], mv_x[9:0]} : {{2{mv_x[12]}}, {9{~mv_x[12]}}};
    assign near_y = (mv_y[11:9] == {3{mv_y[11]}}) ? {mv_y[9], mv_y[9:0]} : {{2{mv_y[11]}}, {9{~mv_y[11]}}};
    assign entry_sum[11*entry +: 11] = near_x + near_y;
    assign entry_difference[11*entry +: 11] = near_x - near_y;
  end

  for (genvar entry = 0; entry < 10; entry++) begin : sum_row
    for (genvar column = 0; column < CAND_COLS; column++) begin : sum_column
      localparam int INDEX = entry * CAND_COLS + column;

      logic [10:0] sum_q;
      logic [10:0] difference_q;

      if (column == CAND_COLS - 1) begin : entering
        always_ff @(posedge newest_clk) begin
          sum_q <= entry_sum[11*entry +: 11];
          difference_q <= entry_difference[11*entry +: 11];
        end
      end else begin : shifting
        always_ff @(posedge window_clk) begin
          sum_q <= win_sum[11*(INDEX+1) +: 11];
          difference_q <= win_difference[11*(INDEX+1) +: 11];
        end
      end

      assign win_sum[11*INDEX +: 11] = sum_q;
      assign win_difference[11*INDEX +: 11] = difference_q;
    end
  end

  // FIELD-0 RANGE
  // Only the own row's displacements are clipped, off the projector's path. A hole's
  // neighbours above and below clip theirs in the ranking from this flag and their sign.
  for (genvar entry = 0; entry < 5; entry++) begin : beyond_row
    for (genvar column = 0; column < CAND_COLS; column++) begin : beyond_column
      localparam int INDEX = entry * CAND_COLS + column;

      logic beyond_q;

      if (column == CAND_COLS - 1) begin : entering
        always_ff @(posedge newest_clk) begin
          beyond_q <= ~entry_near_y[entry];
        end
      end else begin : shifting
        always_ff @(posedge window_clk) begin
          beyond_q <= win_beyond_y[INDEX + 1];
        end
      end

      assign win_beyond_y[INDEX] = beyond_q;
    end
  end

  // FIELD-0 VALID BITS
  // Unlike win_live these do not depend on the displacement, because a hole's background
  // need not cover.
  for (genvar entry = 0; entry < 5; entry++) begin : known_row
    for (genvar column = 0; column < CAND_COLS; column++) begin : known_column
      localparam int INDEX = entry * CAND_COLS + column;

      logic known_q;

      if (column == CAND_COLS - 1) begin : entering
        always_ff @(posedge newest_clk or negedge rst_n) begin
          if (!rst_n) begin
            known_q <= 1'b0;
          end else begin
            known_q <= col_inside[entry] & col_vec[32*entry + 31];
          end
        end
      end else begin : shifting
        always_ff @(posedge window_clk or negedge rst_n) begin
          if (!rst_n) begin
            known_q <= 1'b0;
          end else begin
            known_q <= win_known[INDEX + 1];
          end
        end
      end

      assign win_known[INDEX] = known_q;
    end
  end

  // SUB-BLOCK TAGS
  // DIFF_THR moves with the first sub-block of a frame, because the older field's agreement
  // is judged in the window stage while the last sub-blocks of the frame before may still be
  // ahead of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_diff_thr <= 8'd8;
    end else if (sb_valid && sb_frame_start) begin
      win_diff_thr <= cur_set[25:18];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_hx <= 1'b0;
      win_hy <= 1'b0;
      win_row_start <= 1'b0;
      win_frame_start <= 1'b0;
      win_frame_end <= 1'b0;
    end else begin
      win_valid <= sb_valid;
      win_hx <= sb_hx;
      win_hy <= sb_hy;
      win_row_start <= sb_row_start;
      win_frame_start <= sb_frame_start;
      win_frame_end <= sb_frame_end;
    end
  end

endmodule
