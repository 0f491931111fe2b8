// Coverage, cost and two-pass foreground and background selection over the candidate window.
module proj_rank #(
  parameter int CAND_COLS = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // WINDOW
  input  logic                       win_valid,
  input  logic                       win_hx,
  input  logic                       win_hy,
  input  logic                       win_row_start,
  input  logic                       win_frame_start,
  input  logic                       win_frame_end,
  input  logic [10*CAND_COLS-1:0]    win_live,
  input  logic [5*CAND_COLS-1:0]     win_known,
  input  logic [130*CAND_COLS-1:0]   win_mv_x,
  input  logic [120*CAND_COLS-1:0]   win_mv_y,
  input  logic [60*CAND_COLS-1:0]    win_conf,
  input  logic [80*CAND_COLS-1:0]    win_dx,
  input  logic [80*CAND_COLS-1:0]    win_dy,
  input  logic [5*CAND_COLS-1:0]     win_beyond_y,  // field 0: dy beyond +-127
  input  logic [110*CAND_COLS-1:0]   win_sum,
  input  logic [110*CAND_COLS-1:0]   win_difference,
  input  logic [25*CAND_COLS-1:0]    win_step_x,
  input  logic [25*CAND_COLS-1:0]    win_step_y,
  input  logic [7:0]                 win_diff_thr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [58:0]                cur_set,
  /* verilator lint_on UNUSEDSIGNAL */

  // RANKING RESULT
  output logic                       rk_valid,
  output logic                       rk_hx,
  output logic                       rk_hy,
  output logic                       rk_row_start,
  output logic                       rk_frame_start,
  output logic                       rk_frame_end,
  output logic                       rk_has_fg,
  output logic                       rk_has_bg,
  output logic [5:0]                 rk_fg_index,
  output logic [5:0]                 rk_bg_index,
  output logic [5:0]                 rk_fg_conf,
  output logic [5:0]                 rk_bg_conf,
  output logic [15:0]                rk_growth
);

  localparam int CANDIDATES = 10 * CAND_COLS;
  localparam int LEFT_EVEN = CAND_COLS / 2;         // window columns left of the block, by half
  localparam int LEFT_ODD = (CAND_COLS - 1) / 2;
  localparam int PAIRS = CANDIDATES * (CANDIDATES - 1) / 2;
  localparam int FIELD_SIZE = 5 * CAND_COLS;
  localparam int OWN_EVEN = 2 * CAND_COLS + LEFT_EVEN;   // own block, field 0, by half
  localparam int OWN_ODD = 2 * CAND_COLS + LEFT_ODD;
  localparam int FG_WIDTH = 49;  // mv_x, mv_y, conf, place_x, place_y
  localparam int BG_WIDTH = 21;  // growth, conf

  // TAGS
  logic [5:0] window_tag;  // frame_end, frame_start, row_start, hy, hx, valid
  logic [5:0] cost_tag;
  logic [5:0] fore_tag;
  logic [5:0] mask_tag;

  assign window_tag = {win_frame_end, win_frame_start, win_row_start, win_hy, win_hx, win_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_tag <= '0;
      fore_tag <= '0;
      mask_tag <= '0;
    end else begin
      cost_tag <= window_tag;
      fore_tag <= cost_tag;
      mask_tag <= fore_tag;
    end
  end

  // OFFSET, COVERAGE AND COST (cycle 4)
  // The centre offset is ox + 8 (and oy + 8), the distance from the sub-block
  // centre to the projected block centre, so coverage is |centre| < 24. Both
  // halves are worked out before win_hx and win_hy select one, because those two
  // flops reach every candidate and arrive late.
  //
  // The growth compares the positions at t-1 (place) from the window's first
  // block: constant in field 0, and in field 1 moved by the whole vector, which
  // the window holds clamped to 8 bits. An older vector that covers is within
  // +-96, so the clamp never reaches a foreground or background.
  logic [CANDIDATES-1:0]    cover_eligible;
  logic [CANDIDATES-1:FIELD_SIZE] older_inside;    // every block under it at t-1 is in the window
  logic [CAND_COLS*CANDIDATES-1:CAND_COLS*FIELD_SIZE] older_agree;   // by column, the blocks there agree
  logic [7*CANDIDATES-1:0]  cover_cost;
  logic [9*CANDIDATES-1:0]  cover_place_x;
  logic [9*CANDIDATES-1:0]  cover_place_y;

  for (genvar index = 0; index < CANDIDATES; index++) begin : cost
    localparam int COLUMN = index % CAND_COLS;
    localparam int ROW = (index / CAND_COLS) % 5;
    localparam int BASE_X_EVEN = 32 * (COLUMN - LEFT_EVEN) + 8;
    localparam int BASE_X_ODD = 32 * (COLUMN - LEFT_ODD) + 8 - 16;
    localparam int BASE_Y = 32 * (ROW - 2) + 8;

    logic [8:0] dx;
    logic [8:0] dy;
    logic [8:0] centre_x [2];
    logic [8:0] centre_y [2];
    logic [1:0] inside_x;
    logic [1:0] inside_y;
    logic [4:0] distance_x [2];
    logic [4:0] distance_y [2];
    logic [5:0] penalty;
    logic [6:0] partial [2];
    logic [6:0] total [4];

    assign dx = {win_dx[8*index + 7], win_dx[8*index +: 8]};
    assign dy = {win_dy[8*index + 7], win_dy[8*index +: 8]};
    assign penalty = ~win_conf[6*index +: 6];

    for (genvar half = 0; half < 2; half++) begin : halves
      assign centre_x[half] = dx + 9'(half ? BASE_X_ODD : BASE_X_EVEN);
      assign centre_y[half] = dy + 9'(BASE_Y - 16 * half);
      assign inside_x[half] = ($signed(centre_x[half]) > -9'sd24) && ($signed(centre_x[half]) < 9'sd24);
      assign inside_y[half] = ($signed(centre_y[half]) > -9'sd24) && ($signed(centre_y[half]) < 9'sd24);

      // Magnitudes are only used for covering candidates, whose offsets stay below 24.
      assign distance_x[half] = centre_x[half][8] ? 5'(-centre_x[half]) : centre_x[half][4:0];
      assign distance_y[half] = centre_y[half][8] ? 5'(-centre_y[half]) : centre_y[half][4:0];
    end

    // Cost for each pair of halves
    for (genvar half = 0; half < 2; half++) begin : partial_sum
      assign partial[half] = 7'(distance_x[half]) + 7'(penalty);
    end

    for (genvar pair = 0; pair < 4; pair++) begin : total_sum
      assign total[pair] = partial[pair % 2] + 7'(distance_y[pair / 2]);
    end

    assign cover_eligible[index] = win_live[index] & inside_x[win_hx] & inside_y[win_hy];
    assign cover_cost[7*index +: 7] = total[{win_hy, win_hx}];
    if (index < FIELD_SIZE) begin : newer_place
      assign cover_place_x[9*index +: 9] = 9'(32 * COLUMN);
      assign cover_place_y[9*index +: 9] = 9'(32 * ROW);
    end else begin : older_place
      assign cover_place_x[9*index +: 9] = 9'(32 * COLUMN) + {win_mv_x[13*index + 12], win_mv_x[13*index +: 8]};
      assign cover_place_y[9*index +: 9] = 9'(32 * ROW) + {win_mv_y[12*index + 11], win_mv_y[12*index +: 8]};
    end
  end

  // OLDER-FIELD AGREEMENT (cycle 4)
  // An older vector counts only where every newer-field block that it overlaps at t-1, one
  // or two rows by one or two columns, carries a vector within DIFF_THR of it. Only a live
  // older vector can cover, and it lies within +-127, so those blocks are at most four
  // blocks away and its low byte is the vector. Since |a| + |b| = max(|a + b|, |a - b|),
  // the distance test is a range test on the sum and on the difference of the two vectors.
  // The window holds the sums and differences of both fields, and the bounds come from the
  // older vector while the newer ones are selected, so only the compares follow the select.
  function automatic logic in_range(logic [10:0] value, logic [10:0] low, logic [10:0] high);
    return ($signed(value) >= $signed(low)) && ($signed(value) <= $signed(high));
  endfunction


  for (genvar index = FIELD_SIZE; index < CANDIDATES; index++) begin : agreement
    localparam int COLUMN = index % CAND_COLS;
    localparam int ROW = (index / CAND_COLS) % 5;

    logic [10:0] sum;
    logic [10:0] difference;
    logic [10:0] sum_low;
    logic [10:0] sum_high;
    logic [10:0] difference_low;
    logic [10:0] difference_high;
    logic [3:0]  step_x;
    logic [3:0]  step_y;
    logic        part_x;
    logic        part_y;
    logic [4:0]  row_first;
    logic [4:0]  row_second;
    logic [CAND_COLS-1:0] column_first;
    logic [CAND_COLS-1:0] column_second;

    assign sum = win_sum[11*index +: 11];
    assign difference = win_difference[11*index +: 11];
    assign sum_low = sum - 11'(win_diff_thr);
    assign sum_high = sum + 11'(win_diff_thr);
    assign difference_low = difference - 11'(win_diff_thr);
    assign difference_high = difference + 11'(win_diff_thr);
    assign step_x = win_step_x[5*(index - FIELD_SIZE) +: 4];
    assign step_y = win_step_y[5*(index - FIELD_SIZE) +: 4];
    assign part_x = win_step_x[5*(index - FIELD_SIZE) + 4];
    assign part_y = win_step_y[5*(index - FIELD_SIZE) + 4];

    for (genvar row = 0; row < 5; row++) begin : row_select
      assign row_first[row] = step_y == 4'(row - ROW);
      assign row_second[row] = part_y && step_y == 4'(row - ROW - 1);
    end

    for (genvar column = 0; column < CAND_COLS; column++) begin : column_select
      logic        first_known;
      logic        second_known;
      logic [10:0] first_sum;
      logic [10:0] first_difference;
      logic [10:0] second_sum;
      logic [10:0] second_difference;

      assign column_first[column] = step_x == 4'(column - COLUMN);
      assign column_second[column] = part_x && step_x == 4'(column - COLUMN - 1);

      always_comb begin
        first_known = 1'b0;
        second_known = 1'b0;
        first_sum = '0;
        first_difference = '0;
        second_sum = '0;
        second_difference = '0;
        for (int row = 0; row < 5; row++) begin
          if (row_first[row]) begin
            first_known = first_known | win_known[row*CAND_COLS + column];
            first_sum = first_sum | win_sum[11*(row*CAND_COLS + column) +: 11];
            first_difference = first_difference | win_difference[11*(row*CAND_COLS + column) +: 11];
          end
          if (row_second[row]) begin
            second_known = second_known | win_known[row*CAND_COLS + column];
            second_sum = second_sum | win_sum[11*(row*CAND_COLS + column) +: 11];
            second_difference = second_difference | win_difference[11*(row*CAND_COLS + column) +: 11];
          end
        end
      end

      assign older_agree[CAND_COLS*index + column] = ~(column_first[column] | column_second[column])
        | (first_known & in_range(first_sum, sum_low, sum_high)
           & in_range(first_difference, difference_low, difference_high)
           & (~part_y | (second_known & in_range(second_sum, sum_low, sum_high)
                         & in_range(second_difference, difference_low, difference_high))));
    end

    assign older_inside[index] = (|row_first) & (~part_y | (|row_second))
                               & (|column_first) & (~part_x | (|column_second));
  end

  // LEAVING SIDES
  // A block leaves the low side of the sub-block when its offset is above 0 and the high
  // side when it is below -16, and stays short of it at -32 or less and at 16 or more. The
  // own block picks one side across and one down, each tested on its first two neighbours:
  // whether the first stays short or leaves too, and whether the second stays short. The
  // own row's displacements are clipped to +-127, and the rows above and below are clipped
  // here from their beyond flags, so every such test holds beyond the byte. The vectors of
  // those neighbours are picked here too, off the paths that end in this cycle.
  localparam int NEIGHBOUR_WIDTH = 32;   // known, conf, mv_y, mv_x

  logic [1:0]  leave_low_x;
  logic [1:0]  leave_high_x;
  logic [1:0]  across_first_leaves;
  logic [1:0]  across_first_short;
  logic [1:0]  across_second_short;
  logic [1:0]  down_leave [2][2];   // by hx and hy: high, low
  logic [2:0]  down_tests [2][2];
  logic [NEIGHBOUR_WIDTH-1:0] across_vector [2][2];   // by hx and step
  logic [NEIGHBOUR_WIDTH-1:0] down_vector [2][2][2];  // by hx, hy and step
  logic [NEIGHBOUR_WIDTH-1:0] own_vector [2];
  logic [3:0]  cover_leave;   // high down, low down, high across, low across
  logic [5:0]  cover_chain;   // down: second short, first short, first leaves; across: same
  logic [NEIGHBOUR_WIDTH-1:0] cover_own;
  logic [4*NEIGHBOUR_WIDTH-1:0] cover_neighbours;   // across by step, then down by step

  function automatic logic [NEIGHBOUR_WIDTH-1:0] neighbour_at(int index, logic exists);
    return {exists & win_known[index], win_conf[6*index +: 6], win_mv_y[12*index +: 12],
            win_mv_x[13*index +: 13]};
  endfunction

  for (genvar half = 0; half < 2; half++) begin : side
    localparam int LEFT = half ? LEFT_ODD : LEFT_EVEN;
    localparam int OWN = half ? OWN_ODD : OWN_EVEN;

    logic [8:0] own_dx;
    logic [8:0] own_dy;
    logic [8:0] low_dx [2];
    logic [8:0] high_dx [2];
    logic       low_exists [2];
    logic       high_exists [2];
    logic       low_x;
    logic       high_x;

    assign own_dx = {win_dx[8*OWN + 7], win_dx[8*OWN +: 8]};
    assign own_dy = {win_dy[8*OWN + 7], win_dy[8*OWN +: 8]};
    assign own_vector[half] = neighbour_at(OWN, 1'b1);

    // neighbours across, nearest first
    for (genvar step = 0; step < 2; step++) begin : across
      localparam int LOW = OWN - step - 1;
      localparam int HIGH = OWN + step + 1;

      logic [NEIGHBOUR_WIDTH-1:0] low_vector;
      logic [NEIGHBOUR_WIDTH-1:0] high_vector;

      if (LEFT - step - 1 >= 0) begin : low
        assign low_exists[step] = 1'b1;
        assign low_dx[step] = {win_dx[8*LOW + 7], win_dx[8*LOW +: 8]};
        assign low_vector = neighbour_at(LOW, 1'b1);
      end else begin : no_low
        assign low_exists[step] = 1'b0;
        assign low_dx[step] = '0;
        assign low_vector = '0;
      end
      if (LEFT + step + 1 < CAND_COLS) begin : high
        assign high_exists[step] = 1'b1;
        assign high_dx[step] = {win_dx[8*HIGH + 7], win_dx[8*HIGH +: 8]};
        assign high_vector = neighbour_at(HIGH, 1'b1);
      end else begin : no_high
        assign high_exists[step] = 1'b0;
        assign high_dx[step] = '0;
        assign high_vector = '0;
      end

      assign across_vector[half][step] = low_x ? low_vector : high_vector;
    end

    assign low_x = low_exists[0] & ($signed(own_dx) > $signed(9'(16 * half)));
    assign high_x = high_exists[0] & ($signed(own_dx) < $signed(9'(16 * half - 16)));
    assign leave_low_x[half] = low_x;
    assign leave_high_x[half] = high_x;

    // offset = 32 * step + dx - 16 * hx, so each test moves its bound by the step
    assign across_first_leaves[half] = low_x ? $signed(low_dx[0]) > $signed(9'(32 + 16 * half))
                                             : $signed(high_dx[0]) < $signed(9'(16 * half - 48));
    assign across_first_short[half] = low_x ? $signed(low_dx[0]) <= $signed(9'(16 * half))
                                            : $signed(high_dx[0]) >= $signed(9'(16 * half - 16));
    assign across_second_short[half] = low_x ? low_exists[1] & ($signed(low_dx[1]) <= $signed(9'(32 + 16 * half)))
                                             : high_exists[1] & ($signed(high_dx[1]) >= $signed(9'(16 * half - 48)));

    // neighbours down, nearest first, in the own column
    logic [8:0] above_dy [2];
    logic [8:0] below_dy [2];

    for (genvar step = 0; step < 2; step++) begin : down
      localparam int ABOVE = OWN - (step + 1) * CAND_COLS;
      localparam int BELOW = OWN + (step + 1) * CAND_COLS;

      logic [7:0] above_byte;
      logic [7:0] below_byte;

      assign above_byte = win_beyond_y[ABOVE] ? {win_mv_y[12*ABOVE + 11], {7{~win_mv_y[12*ABOVE + 11]}}}
                                              : win_dy[8*ABOVE +: 8];
      assign below_byte = win_beyond_y[BELOW] ? {win_mv_y[12*BELOW + 11], {7{~win_mv_y[12*BELOW + 11]}}}
                                              : win_dy[8*BELOW +: 8];
      assign above_dy[step] = {above_byte[7], above_byte};
      assign below_dy[step] = {below_byte[7], below_byte};
    end

    // the vertical tests take both halves of hy, selected below
    for (genvar row_half = 0; row_half < 2; row_half++) begin : vertical
      logic low_y;

      assign low_y = $signed(own_dy) > $signed(9'(16 * row_half));
      assign down_leave[half][row_half] = {$signed(own_dy) < $signed(9'(16 * row_half - 16)), low_y};
      assign down_tests[half][row_half] = low_y
        ? {$signed(above_dy[1]) <= $signed(9'(32 + 16 * row_half)),
           $signed(above_dy[0]) <= $signed(9'(16 * row_half)),
           $signed(above_dy[0]) > $signed(9'(32 + 16 * row_half))}
        : {$signed(below_dy[1]) >= $signed(9'(16 * row_half - 48)),
           $signed(below_dy[0]) >= $signed(9'(16 * row_half - 16)),
           $signed(below_dy[0]) < $signed(9'(16 * row_half - 48))};

      for (genvar step = 0; step < 2; step++) begin : pick
        assign down_vector[half][row_half][step] = low_y
          ? neighbour_at(OWN - (step + 1) * CAND_COLS, 1'b1)
          : neighbour_at(OWN + (step + 1) * CAND_COLS, 1'b1);
      end
    end
  end

  assign cover_leave[0] = leave_low_x[win_hx];
  assign cover_leave[1] = leave_high_x[win_hx];
  assign cover_leave[3:2] = down_leave[win_hx][win_hy];
  assign cover_chain[2:0] = {across_second_short[win_hx], across_first_short[win_hx], across_first_leaves[win_hx]};
  assign cover_chain[5:3] = down_tests[win_hx][win_hy];
  assign cover_own = own_vector[win_hx];
  assign cover_neighbours = {down_vector[win_hx][win_hy][1], down_vector[win_hx][win_hy][0],
                             across_vector[win_hx][1], across_vector[win_hx][0]};

  // PAIR ORDER
  // Every pair of costs is compared once here, and both minimum stages select
  // from these bits instead of comparing costs again.
  logic [PAIRS-1:0] cover_order;

  for (genvar first = 0; first < CANDIDATES - 1; first++) begin : order_row
    for (genvar second = first + 1; second < CANDIDATES; second++) begin : order_column
      localparam int PAIR = first * (2 * CANDIDATES - first - 1) / 2 + (second - first - 1);

      assign cover_order[PAIR] = cover_cost[7*first +: 7] <= cover_cost[7*second +: 7];
    end
  end

  logic [CANDIDATES-1:0]    cost_eligible;
  logic [CANDIDATES-1:FIELD_SIZE] cost_inside;
  logic [CAND_COLS*CANDIDATES-1:CAND_COLS*FIELD_SIZE] cost_agree;
  logic [CANDIDATES-1:0]    cost_taking;   // eligible and, in field 1, agreeing
  logic [NEIGHBOUR_WIDTH-1:0]   cost_own;
  logic [4*NEIGHBOUR_WIDTH-1:0] cost_neighbours;
  logic [3:0]               cost_leave;
  logic [5:0]               cost_chain;
  logic [7:0]               cost_diff_thr;
  logic [PAIRS-1:0]         cost_order;
  logic [13*CANDIDATES-1:0] cost_mv_x;
  logic [12*CANDIDATES-1:0] cost_mv_y;
  logic [6*CANDIDATES-1:0]  cost_conf;
  logic [9*CANDIDATES-1:0]  cost_place_x;
  logic [9*CANDIDATES-1:0]  cost_place_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_eligible <= '0;
      cost_inside <= '0;
      cost_agree <= '0;
      cost_leave <= '0;
      cost_chain <= '0;
      cost_diff_thr <= 8'd8;
    end else begin
      cost_eligible <= cover_eligible;
      cost_inside <= older_inside;
      cost_agree <= older_agree;
      cost_leave <= cover_leave;
      cost_chain <= cover_chain;
      cost_diff_thr <= win_diff_thr;
    end
  end

  always_ff @(posedge clk) begin
    cost_order <= cover_order;
    cost_mv_x <= win_mv_x;
    cost_mv_y <= win_mv_y;
    cost_conf <= win_conf;
    cost_place_x <= cover_place_x;
    cost_place_y <= cover_place_y;
    cost_own <= cover_own;
    cost_neighbours <= cover_neighbours;
  end

  // The agreement's last AND is taken here, where the foreground select has time to spare.
  assign cost_taking[FIELD_SIZE-1:0] = cost_eligible[FIELD_SIZE-1:0];

  for (genvar index = FIELD_SIZE; index < CANDIDATES; index++) begin : taking
    assign cost_taking[index] = cost_eligible[index] & cost_inside[index] & (&cost_agree[CAND_COLS*index +: CAND_COLS]);
  end

  // FOREGROUND MINIMUM (cycle 5)
  logic [FG_WIDTH*CANDIDATES-1:0] fore_data_in;

  for (genvar index = 0; index < CANDIDATES; index++) begin : fore_leaf
    assign fore_data_in[FG_WIDTH*index +: FG_WIDTH] = {
      cost_mv_x[13*index +: 13],
      cost_mv_y[12*index +: 12],
      cost_conf[6*index +: 6],
      cost_place_x[9*index +: 9],
      cost_place_y[9*index +: 9]
    };
  end

  logic [FG_WIDTH-1:0] fore_min_data;
  logic [5:0]          fore_min_index;
  logic                fore_found;

  rank_select #(
    .INPUTS     (CANDIDATES),
    .DATA_WIDTH (FG_WIDTH)
  ) u_fore_select (
    .eligible  (cost_taking),
    .order     (cost_order),
    .data      (fore_data_in),
    .found     (fore_found),
    .min_data  (fore_min_data),
    .min_index (fore_min_index)
  );

  // HOLE NEIGHBOURS
  // The first two neighbours on the side across and the side down that the own block
  // leaves: whether each differs from the own block by more than DIFF_THR, and the hole's
  // growth that it would give, the negated part of that distance along the side's axis.
  logic [12:0] own_mv_x;
  logic [11:0] own_mv_y;
  logic        own_known;
  logic [5:0]  own_index;
  logic [5:0]  own_conf;

  assign own_mv_x = cost_own[12:0];
  assign own_mv_y = cost_own[24:13];
  assign own_conf = cost_own[30:25];
  assign own_known = cost_own[31];
  assign own_index = cost_tag[1] ? 6'(OWN_ODD) : 6'(OWN_EVEN);

  logic [1:0]  near_leave;      // down, across
  logic [3:0]  near_known;      // way, then step
  logic [3:0]  near_far;
  logic [63:0] near_growth;
  logic [23:0] near_index;
  logic [23:0] near_conf;

  for (genvar way = 0; way < 2; way++) begin : near
    assign near_leave[way] = (|cost_leave[2*way +: 2]) & own_known;

    for (genvar step = 0; step < 2; step++) begin : position
      localparam int SLOT = 2 * way + step;
      localparam int STRIDE = (step + 1) * (way ? CAND_COLS : 1);

      logic [12:0] mv_x;
      logic [11:0] mv_y;
      logic [13:0] apart_x;
      logic [12:0] apart_y;
      logic        negative_x;
      logic        negative_y;
      logic [12:0] flipped_x;
      logic [11:0] flipped_y;
      logic        far;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [10:0] margin;    // DIFF_THR less the distance, only its sign is used
      /* verilator lint_on UNUSEDSIGNAL */

      assign mv_x = cost_neighbours[NEIGHBOUR_WIDTH*SLOT +: 13];
      assign mv_y = cost_neighbours[NEIGHBOUR_WIDTH*SLOT + 13 +: 12];
      assign apart_x = {own_mv_x[12], own_mv_x} - {mv_x[12], mv_x};
      assign apart_y = {own_mv_y[11], own_mv_y} - {mv_y[11], mv_y};
      assign negative_x = apart_x[13];
      assign negative_y = apart_y[12];

      // One's complement magnitudes, their carries and DIFF_THR in one sum, as in the mask.
      assign flipped_x = apart_x[12:0] ^ {13{negative_x}};
      assign flipped_y = apart_y[11:0] ^ {12{negative_y}};
      assign far = (|flipped_x[12:8]) | (|flipped_y[11:8]);
      assign margin = 11'(cost_diff_thr) - 11'(flipped_x[7:0]) - 11'(flipped_y[7:0])
                    - 11'(negative_x) - 11'(negative_y);

      assign near_known[SLOT] = cost_neighbours[NEIGHBOUR_WIDTH*SLOT + 31];
      assign near_far[SLOT] = far | margin[10];
      if (way == 0) begin : across
        assign near_growth[16*SLOT +: 16] = negative_x ? {{2{apart_x[13]}}, apart_x} : 16'd0 - {{2{apart_x[13]}}, apart_x};
      end else begin : down
        assign near_growth[16*SLOT +: 16] = negative_y ? {{3{apart_y[12]}}, apart_y} : 16'd0 - {{3{apart_y[12]}}, apart_y};
      end
      assign near_index[6*SLOT +: 6] = cost_leave[2*way] ? own_index - 6'(STRIDE) : own_index + 6'(STRIDE);
      assign near_conf[6*SLOT +: 6] = cost_neighbours[NEIGHBOUR_WIDTH*SLOT + 25 +: 6];
    end
  end

  logic                     fg_found;
  logic [5:0]               fg_index;
  logic [12:0]              fg_mv_x;
  logic [11:0]              fg_mv_y;
  logic [5:0]               fg_conf;
  logic [8:0]               fg_place_x;
  logic [8:0]               fg_place_y;
  logic [CANDIDATES-1:0]    fore_eligible;
  logic [PAIRS-1:0]         fore_order;
  logic [13*CANDIDATES-1:0] fore_mv_x;
  logic [12*CANDIDATES-1:0] fore_mv_y;
  logic [6*CANDIDATES-1:0]  fore_conf;
  logic [9*CANDIDATES-1:0]  fore_place_x;
  logic [9*CANDIDATES-1:0]  fore_place_y;
  logic [1:0]               side_leave;
  logic [3:0]               side_known;
  logic [3:0]               side_far;
  logic [5:0]               side_chain;
  logic                     side_top;
  logic [63:0]              side_growth;
  logic [23:0]              side_index;
  logic [23:0]              side_conf;
  logic [5:0]               side_own_conf;

  // Without a foreground the select gives zero data and index 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fg_found <= 1'b0;
      fg_index <= 6'd63;
      fg_conf <= '0;
      fore_eligible <= '0;
      side_leave <= '0;
      side_known <= '0;
      side_far <= '0;
      side_chain <= '0;
    end else begin
      fg_found <= fore_found;
      fg_index <= fore_min_index | {6{~fore_found}};
      fg_conf <= fore_min_data[23:18];
      fore_eligible <= cost_taking;
      side_leave <= near_leave;
      side_known <= near_known;
      side_far <= near_far;
      side_chain <= cost_chain;
    end
  end

  always_ff @(posedge clk) begin
    fg_mv_x <= fore_min_data[48:36];
    fg_mv_y <= fore_min_data[35:24];
    fg_place_x <= fore_min_data[17:9];
    fg_place_y <= fore_min_data[8:0];
    fore_order <= cost_order;
    fore_mv_x <= cost_mv_x;
    fore_mv_y <= cost_mv_y;
    fore_conf <= cost_conf;
    fore_place_x <= cost_place_x;
    fore_place_y <= cost_place_y;
    side_top <= cost_leave[2];
    side_growth <= near_growth;
    side_index <= near_index;
    side_conf <= near_conf;
    side_own_conf <= own_conf;
  end

  // DIFFERENCE THRESHOLD
  // Loaded while the frame-start mark is one stage ahead of the mask, so the
  // first sub-block of a frame already meets its own threshold.
  logic [7:0] diff_thr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_thr <= 8'd8;
    end else if (cost_tag[0] && cost_tag[4]) begin
      diff_thr <= cur_set[25:18];
    end
  end

  // DIFFERENCE, MASK AND GROWTH (cycle 6)
  logic [CANDIDATES-1:0]    unmasked_eligible;
  logic [15*CANDIDATES-1:0] candidate_growth;

  for (genvar index = 0; index < CANDIDATES; index++) begin : mask
    logic [13:0] toward_x;    // fg.mv_x - mv_x
    logic [12:0] toward_y;
    logic        negative_x;
    logic        negative_y;
    logic [12:0] flipped_x;   // |toward_x|, less one when negative
    logic [11:0] flipped_y;
    logic        far;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0] margin;      // DIFF_THR less the distance, only its sign is used
    /* verilator lint_on UNUSEDSIGNAL */
    logic        masked;
    logic [8:0]  place_x;
    logic [8:0]  place_y;
    logic        greater_x;
    logic        greater_y;
    logic        less_x;
    logic        less_y;
    logic        flip_x;
    logic        flip_y;
    logic        active_x;
    logic        active_y;
    logic [13:0] term_x;
    logic [12:0] term_y;

    assign toward_x = {fg_mv_x[12], fg_mv_x} - {fore_mv_x[13*index + 12], fore_mv_x[13*index +: 13]};
    assign toward_y = {fg_mv_y[11], fg_mv_y} - {fore_mv_y[12*index + 11], fore_mv_y[12*index +: 12]};
    assign negative_x = toward_x[13];
    assign negative_y = toward_y[12];

    // Magnitudes are formed as one's complement plus a carry, and are subtracted
    // from DIFF_THR in one sum. DIFF_THR is below 256, so only the low bytes take
    // part, and a candidate with a higher byte set is never masked.
    assign flipped_x = toward_x[12:0] ^ {13{negative_x}};
    assign flipped_y = toward_y[11:0] ^ {12{negative_y}};
    assign far = (|flipped_x[12:8]) | (|flipped_y[11:8]);
    assign margin = 11'(diff_thr) - 11'(flipped_x[7:0]) - 11'(flipped_y[7:0]) - 11'(negative_x) - 11'(negative_y);
    assign masked = ~far & ~margin[10];

    // A negated term is likewise inverted, with its carry added to the sum.
    assign place_x = fore_place_x[9*index +: 9];
    assign place_y = fore_place_y[9*index +: 9];
    assign greater_x = $signed(place_x) > $signed(fg_place_x);
    assign greater_y = $signed(place_y) > $signed(fg_place_y);
    assign less_x = $signed(place_x) < $signed(fg_place_x);
    assign less_y = $signed(place_y) < $signed(fg_place_y);
    assign flip_x = less_x;
    assign flip_y = less_y;
    assign active_x = greater_x | less_x;
    assign active_y = greater_y | less_y;
    assign term_x = (toward_x ^ {14{flip_x}}) & {14{active_x}};
    assign term_y = (toward_y ^ {13{flip_y}}) & {13{active_y}};

    assign unmasked_eligible[index] = fore_eligible[index] & ~masked;
    assign candidate_growth[15*index +: 15] = {term_x[13], term_x} + {{2{term_y[12]}}, term_y}
                                             + 15'(flip_x & active_x) + 15'(flip_y & active_y);
  end

  // HOLE BACKGROUND
  // On each side the first neighbour is the background when it differs and stays short. The
  // second is when the first moves with the own block and leaves the sub-block too. Of the
  // two sides the lower index wins, which puts the row above first.
  logic [1:0]  side_found;
  logic [1:0]  side_second;
  logic        side_down;
  logic [1:0]  side_slot;
  logic        hole_found;
  logic [5:0]  hole_index;
  logic [5:0]  hole_conf;
  logic [15:0] hole_growth;

  for (genvar way = 0; way < 2; way++) begin : apart
    logic [2:0] chain;   // second short, first short, first leaves

    assign chain = side_chain[3*way +: 3];
    assign side_second[way] = ~side_far[2*way] & chain[0] & side_known[2*way + 1] & side_far[2*way + 1] & chain[2];
    assign side_found[way] = side_leave[way] & side_known[2*way] & ((side_far[2*way] & chain[1]) | side_second[way]);
  end

  assign side_down = side_found[1] & (side_top | ~side_found[0]);
  assign side_slot = {side_down, side_second[side_down]};
  assign hole_found = |side_found;
  assign hole_index = hole_found ? side_index[6*side_slot +: 6] : 6'd63;
  assign hole_conf = {6{hole_found}} & side_conf[6*side_slot +: 6];
  assign hole_growth = {16{hole_found}} & side_growth[16*side_slot +: 16];

  logic                     mask_fg_found;
  logic [5:0]               mask_fg_index;
  logic [5:0]               mask_fg_conf;
  logic [CANDIDATES-1:0]    mask_eligible;
  logic [PAIRS-1:0]         mask_order;
  logic [15*CANDIDATES-1:0] mask_growth;
  logic [6*CANDIDATES-1:0]  mask_conf;
  logic                     mask_hole_found;
  logic [5:0]               mask_hole_index;
  logic [5:0]               mask_hole_conf;
  logic [15:0]              mask_hole_growth;
  logic [5:0]               mask_own_conf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_fg_found <= 1'b0;
      mask_fg_index <= 6'd63;
      mask_fg_conf <= '0;
      mask_eligible <= '0;
      mask_hole_found <= 1'b0;
      mask_hole_index <= 6'd63;
      mask_hole_conf <= '0;
      mask_hole_growth <= '0;
    end else begin
      mask_fg_found <= fg_found;
      mask_fg_index <= fg_index;
      mask_fg_conf <= fg_conf;
      mask_eligible <= unmasked_eligible;
      mask_hole_found <= hole_found;
      mask_hole_index <= hole_index;
      mask_hole_conf <= hole_conf;
      mask_hole_growth <= hole_growth;
    end
  end

  always_ff @(posedge clk) begin
    mask_order <= fore_order;
    mask_growth <= candidate_growth;
    mask_conf <= fore_conf;
    mask_own_conf <= side_own_conf;
  end

  // BACKGROUND MINIMUM (cycle 7)
  logic [BG_WIDTH*CANDIDATES-1:0] back_data_in;

  for (genvar index = 0; index < CANDIDATES; index++) begin : back_leaf
    assign back_data_in[BG_WIDTH*index +: BG_WIDTH] = {mask_growth[15*index +: 15], mask_conf[6*index +: 6]};
  end

  logic [BG_WIDTH-1:0] back_min_data;
  logic [5:0]          back_min_index;
  logic                back_found;

  rank_select #(
    .INPUTS     (CANDIDATES),
    .DATA_WIDTH (BG_WIDTH)
  ) u_back_select (
    .eligible  (mask_eligible),
    .order     (mask_order),
    .data      (back_data_in),
    .found     (back_found),
    .min_data  (back_min_data),
    .min_index (back_min_index)
  );

  // RESULT REGISTER
  // The select gives zero data and index 0 when it finds nothing, so the hole's fields are
  // ORed in then. A hole's foreground is its own block.
  logic       hole;
  logic [5:0] own_slot;

  assign hole = ~back_found & mask_hole_found;
  assign own_slot = mask_tag[1] ? 6'(OWN_ODD) : 6'(OWN_EVEN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rk_valid <= 1'b0;
      rk_hx <= 1'b0;
      rk_hy <= 1'b0;
      rk_row_start <= 1'b0;
      rk_frame_start <= 1'b0;
      rk_frame_end <= 1'b0;
      rk_has_fg <= 1'b0;
      rk_has_bg <= 1'b0;
      rk_fg_index <= 6'd63;
      rk_bg_index <= 6'd63;
      rk_fg_conf <= '0;
      rk_bg_conf <= '0;
      rk_growth <= '0;
    end else begin
      rk_valid <= mask_tag[0];
      rk_hx <= mask_tag[1];
      rk_hy <= mask_tag[2];
      rk_row_start <= mask_tag[3];
      rk_frame_start <= mask_tag[4];
      rk_frame_end <= mask_tag[5];
      rk_has_fg <= mask_fg_found | hole;
      rk_has_bg <= back_found | mask_hole_found;
      rk_fg_index <= hole ? own_slot : mask_fg_index;
      rk_bg_index <= back_min_index | ({6{~back_found}} & mask_hole_index);
      rk_fg_conf <= hole ? mask_own_conf : mask_fg_conf;
      rk_bg_conf <= back_min_data[5:0] | ({6{~back_found}} & mask_hole_conf);
      rk_growth <= {back_min_data[20], back_min_data[20:6]} | ({16{~back_found}} & mask_hole_growth);
    end
  end

endmodule
