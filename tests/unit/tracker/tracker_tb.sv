`timescale 1ns/1ps
// Testbench of the boundary tracker and label formatter against the reference model.
module tracker_tb;

  localparam int MAX_FRAMES = 16;
  localparam int MAX_SUBBLOCKS = 40000;
  localparam int MAX_WORDS = 20000;
  localparam int ISSUE_TO_RANK = 8;     // issue in cycle 0, ranking register read in cycle 8
  localparam int LABEL_LATENCY = 11;    // label word in the output register at the end of cycle 10
  localparam int TIMEOUT_CYCLES = 400000;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.21 clk = ~clk;

  // DEVICE UNDER TEST

  logic        rk_valid = 1'b0;
  logic        rk_hx = 1'b0;
  logic        rk_hy = 1'b0;
  logic        rk_row_start = 1'b0;
  logic        rk_frame_start = 1'b0;
  logic        rk_frame_end = 1'b0;
  logic        rk_has_fg = 1'b0;
  logic        rk_has_bg = 1'b0;
  logic [5:0]  rk_fg_index = 6'd0;
  logic [5:0]  rk_bg_index = 6'd0;
  logic [5:0]  rk_fg_conf = 6'd0;
  logic [5:0]  rk_bg_conf = 6'd0;
  logic [15:0] rk_growth = 16'd0;
  logic [58:0] cur_set = 59'd0;
  logic        iss_valid = 1'b0;
  logic        iss_pair = 1'b0;
  logic        iss_hist = 1'b0;
  logic        p_avail;
  logic        u_avail;
  logic        lab_avail;
  logic        hw_valid;
  logic [58:0] hw_set;
  logic        hw_take;
  logic        hist_in_valid = 1'b0;
  logic        hist_in_sof = 1'b0;
  logic [31:0] hist_in_data = 32'd0;
  logic        hist_in_ready;
  logic        hist_out_valid;
  logic        hist_out_sof;
  logic [31:0] hist_out_data;
  logic        hist_out_ready = 1'b0;
  logic        lab_valid;
  logic        lab_sof;
  logic [39:0] lab_data;
  logic        lab_ready = 1'b0;
  logic        tk_valid;
  logic        tk_frame_start;
  logic        tk_has_bg;
  logic [5:0]  tk_fg_index;
  logic [5:0]  tk_bg_index;
  logic [5:0]  tk_fg_conf;
  logic [5:0]  tk_bg_conf;
  logic [15:0] tk_r;

  boundary_tracker tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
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

  label_formatter formatter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  // CASE DATA

  logic [31:0] counts [4];
  logic [62:0] frames [MAX_FRAMES];
  logic [47:0] subblocks [MAX_SUBBLOCKS];
  logic [32:0] history_in [MAX_WORDS];
  logic [40:0] labels [MAX_SUBBLOCKS];
  logic [32:0] history_out [MAX_WORDS];

  int frame_count;
  int subblock_count;
  int history_in_count;
  int history_out_count;

  initial begin
    $readmemh("counts.hex", counts);
    $readmemh("frames.hex", frames);
    $readmemh("subblocks.hex", subblocks);
    $readmemh("history_in.hex", history_in);
    $readmemh("labels.hex", labels);
    $readmemh("history_out.hex", history_out);
    frame_count = counts[0];
    subblock_count = counts[1];
    history_in_count = counts[2];
    history_out_count = counts[3];
  end

  // STATE

  int cycle = 0;
  int errors = 0;
  int issue_frame = -1;          // frame whose settings are in cur_set
  int next_subblock = 0;
  int loaded_start = -1;
  logic odd_next = 1'b0;
  int profile = 0;
  int blocked [MAX_FRAMES];
  int issue_cycle [MAX_SUBBLOCKS];
  int pipe [ISSUE_TO_RANK + 1];
  int hw_index = 0;
  int history_in_index = 0;
  int history_out_index = 0;
  int label_index = 0;
  int label_seen = -1;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int latency_fast_max = 0;
  int fetch_misses = 0;
  int label_frame = -1;
  int hole_classes [4] = '{0, 0, 0, 0};

  int random_state = 1;

  initial begin
    void'($value$plusargs("seed=%d", random_state));
  end

  function automatic logic chance(int percent);
    int draw;
    draw = $random(random_state);
    return ((draw & 32'h7fffffff) % 100) < percent;
  endfunction

  function automatic int ready_percent(int frame_profile);
    if (frame_profile == 0) begin
      return 100;
    end else if (frame_profile == 1) begin
      return 70;
    end
    return 25;
  endfunction

  // FRAME QUEUE

  // The P writer may run one frame ahead of the issue point, as behind the real frame queue.
  assign hw_valid = (hw_index < frame_count) && (hw_index <= issue_frame + 1);
  assign hw_set = frames[hw_index < MAX_FRAMES ? hw_index : 0][58:0];

  always @(posedge clk) begin
    if (hw_valid && hw_take) begin
      hw_index <= hw_index + 1;
    end
  end

  // ISSUE AND RANKING PIPELINE

  initial begin
    for (int n = 0; n <= ISSUE_TO_RANK; n++) begin
      pipe[n] = -1;
    end
    for (int n = 0; n < MAX_FRAMES; n++) begin
      blocked[n] = 0;
    end
  end

  always @(negedge clk) begin
    int issued;
    int f;
    logic [47:0] word;
    logic        hole_mark;

    issued = -1;
    iss_valid = 1'b0;
    iss_pair = 1'b0;
    if (rst_n) begin
      if (odd_next) begin
        issued = next_subblock;
        odd_next = 1'b0;
      end else if (next_subblock < subblock_count) begin
        word = subblocks[next_subblock];
        // A new frame's settings are loaded one cycle before its first issue.
        if (word[45] && loaded_start != next_subblock) begin
          issue_frame = issue_frame + 1;
          loaded_start = next_subblock;
          cur_set = frames[issue_frame][58:0];
          profile = int'(frames[issue_frame][62:59]);
        end else if (chance(profile == 0 ? 100 : profile == 1 ? 85 : 40)) begin
          if ((p_avail || !cur_set[0]) && u_avail && lab_avail) begin
            issued = next_subblock;
            odd_next = 1'b1;
            iss_pair = 1'b1;
          end else begin
            blocked[issue_frame] = blocked[issue_frame] + 1;
          end
        end
      end
    end

    if (issued >= 0) begin
      iss_valid = 1'b1;
      iss_hist = cur_set[0];
      issue_cycle[issued] = cycle;
      next_subblock = issued + 1;
    end

    for (int n = ISSUE_TO_RANK; n > 0; n--) begin
      pipe[n] = pipe[n - 1];
    end
    pipe[0] = issued;

    f = pipe[ISSUE_TO_RANK];
    rk_valid = (f >= 0);
    if (f >= 0) begin
      word = subblocks[f];
      {hole_mark, rk_frame_end, rk_frame_start, rk_row_start, rk_hy, rk_hx, rk_has_fg, rk_has_bg,
       rk_fg_index, rk_bg_index, rk_fg_conf, rk_bg_conf, rk_growth} = word;
    end
  end

  // HISTORY CLIENT

  always @(negedge clk) begin
    if (history_in_index < history_in_count) begin
      hist_in_valid = chance(ready_percent(profile));
      {hist_in_sof, hist_in_data} = history_in[history_in_index];
    end else begin
      hist_in_valid = 1'b0;
    end
    hist_out_ready = chance(ready_percent(profile));
    lab_ready = chance(ready_percent(profile));
  end

  always @(posedge clk) begin
    if (hist_in_valid && hist_in_ready) begin
      history_in_index <= history_in_index + 1;
    end
  end

  // MONITORS

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rk_valid && tracker.hist_use_now && !tracker.u_prefetch.head_valid) begin
      fetch_misses = fetch_misses + 1;
      if (fetch_misses <= 5) begin
        $display("ERROR cycle %0d: history word missing at the frame filter", cycle);
      end
    end

    if (lab_valid && label_seen != label_index) begin
      int latency;
      latency = cycle - issue_cycle[label_index];
      label_seen = label_index;
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (int'(frames[0][62:59]) == 0 && label_index < 3800 && latency > latency_fast_max) begin
        latency_fast_max = latency;
      end
    end

    if (lab_valid && lab_ready) begin
      if ({lab_sof, lab_data} !== labels[label_index]) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("ERROR label %0d: got sof %0d data %010x, expected %011x",
                   label_index, lab_sof, lab_data, labels[label_index]);
        end
      end
      // A hole that the first pass left without a foreground is classified by its r against
      // the frame's thresholds, like any sub-block with a background, and reads index 63.
      if (lab_sof) begin
        label_frame = label_frame + 1;
      end
      if (subblocks[label_index][47]) begin
        logic signed [13:0] r;
        logic [11:0]        t_cover;
        logic [11:0]        t_uncover;
        logic [1:0]         klass;
        r = lab_data[39:26];
        t_cover = frames[label_frame][37:26];
        t_uncover = frames[label_frame][49:38];
        klass = (r >= $signed({2'b0, t_cover})) ? 2'd1 : (r <= -$signed({2'b0, t_uncover})) ? 2'd2 : 2'd0;
        hole_classes[lab_data[1:0]]++;
        if (lab_data[1:0] != klass || lab_data[7:2] != 6'd63 || lab_data[19:14] != 6'd0
            || lab_data[13:8] != subblocks[label_index][33:28]) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("ERROR label %0d of a hole: data %010x, expected class %0d", label_index, lab_data, klass);
          end
        end
      end
      label_index <= label_index + 1;
    end

    if (hist_out_valid && hist_out_ready) begin
      if ({hist_out_sof, hist_out_data} !== history_out[history_out_index]) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("ERROR history word %0d: got sof %0d data %08x, expected %09x",
                   history_out_index, hist_out_sof, hist_out_data, history_out[history_out_index]);
        end
      end
      history_out_index <= history_out_index + 1;
    end
  end

  // RUN

  initial begin
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    while ((label_index < subblock_count || history_out_index < history_out_count) && cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (cycle >= TIMEOUT_CYCLES) begin
      $display("ERROR timeout: %0d of %0d labels, %0d of %0d history words",
               label_index, subblock_count, history_out_index, history_out_count);
      errors = errors + 1;
    end
    if (history_in_index != history_in_count) begin
      $display("ERROR %0d of %0d history input words taken", history_in_index, history_in_count);
      errors = errors + 1;
    end
    if (lab_valid || hist_out_valid) begin
      $display("ERROR output left over after the last expected word");
      errors = errors + 1;
    end
    if (latency_min != LABEL_LATENCY || latency_fast_max != LABEL_LATENCY) begin
      $display("ERROR label latency %0d to %0d cycles on the full-rate frame, expected %0d",
               latency_min, latency_fast_max, LABEL_LATENCY);
      errors = errors + 1;
    end
    if (blocked[0] != 0) begin
      $display("ERROR %0d issue cycles lost to credits on the full-rate frame", blocked[0]);
      errors = errors + 1;
    end
    if (hole_classes[0] == 0 || hole_classes[1] == 0 || hole_classes[2] == 0) begin
      $display("ERROR holes labelled normal %0d, covering %0d, uncovering %0d: each class is needed",
               hole_classes[0], hole_classes[1], hole_classes[2]);
      errors = errors + 1;
    end
    errors = errors + fetch_misses;

    $display("labels %0d, history words out %0d, in %0d, cycles %0d",
             label_index, history_out_index, history_in_index, cycle);
    $display("label latency %0d to %0d cycles", latency_min, latency_max);
    $display("labels of holes: normal %0d, covering %0d, uncovering %0d",
             hole_classes[0], hole_classes[1], hole_classes[2]);
    if (errors == 0) begin
      $display("TRACKER TEST PASSED");
    end else begin
      $display("TRACKER TEST FAILED with %0d errors", errors);
    end
    $finish;
  end

endmodule
