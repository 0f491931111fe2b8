// Self-checking top-level testbench of the occlusion classifier.
`timescale 1ns/1ps

module occlusion_tb;

  // GEOMETRY AND LIMITS

  localparam int SUB_COLS = 960;
  localparam int WORDS_PER_ROW = 960;      // history words per block row
  localparam int LABELS_PER_ROW = 1920;    // labels per block row
  localparam int BEATS_PER_ROW = 480;
  localparam int SLOT_CYCLES = 1760;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_LABELS = 262144;
  localparam int MAX_WORDS = 131072;
  localparam int MAX_ERRORS = 40;
  localparam int QUIET_LIMIT = 60000;     // core cycles without an output transfer
  localparam real REG_PERIOD = 20.0;
  localparam real REG_PHASE = 3.7;         // odd offset against core_clk
  localparam real RESET_NS = 200.0;        // minimum reset length

  // DUT PORTS

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;

  logic        vec_valid = 1'b0;
  logic        vec_sof = 1'b0;
  logic [63:0] vec_data = '0;
  logic        vec_ready;

  logic        lab_valid;
  logic        lab_sof;
  logic [39:0] lab_data;
  logic        lab_ready = 1'b0;

  logic        hist_in_valid = 1'b0;
  logic        hist_in_sof = 1'b0;
  logic [31:0] hist_in_data = '0;
  logic        hist_in_ready;

  logic        hist_out_valid;
  logic        hist_out_sof;
  logic [31:0] hist_out_data;
  logic        hist_out_ready = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  occlusion dut (.*);

  // CLOCKS

  real    core_period = 8.42;
  longint core_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.42;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // RANDOM NUMBERS

  // Every driver has its own xorshift stream, so a change in one port's
  // pattern does not move the others.
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  logic [31:0] random_test = 32'h1;
  logic [31:0] random_vec = 32'h2;
  logic [31:0] random_lab = 32'h3;
  logic [31:0] random_out = 32'h4;
  logic [31:0] random_in = 32'h5;

  function automatic int test_random(input int range);
    random_test = next_random(random_test);
    return int'(random_test % 32'(range));
  endfunction

  // ERRORS AND END OF RUN

  int    error_count = 0;
  int    reads_checked = 0;
  int    writes_done = 0;
  int    client_stale_sent = 0;
  int    client_drained = 0;
  int    junk_sent = 0;
  string test_name = "workload";
  int    seed = 1;

  function automatic void fault(input string text);
    error_count++;
    if (error_count <= 20)
      $display("ERROR at %0.2f ns (core cycle %0d): %s", $realtime, core_cycle, text);
  endfunction

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("register port: %0d writes, %0d reads checked; %0d beats between frames; history client: %0d stale words, %0d words sent across a reset",
             writes_done, reads_checked, junk_sent, client_stale_sent, client_drained);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    $finish;
  endtask

  longint watchdog_cycles = 400000;

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      fault($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_run();
    end
    if (error_count > MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  // CASE FILES

  logic [31:0] case_config [0:5*MAX_FRAMES];
  logic [63:0] case_vectors [0:MAX_BEATS-1];
  logic [39:0] case_labels [0:MAX_LABELS-1];
  logic [31:0] case_history [0:MAX_WORDS-1];
  logic [31:0] history_store [0:MAX_WORDS-1];

  string case_name = "workload";
  int    frame_count = 0;
  int    frame_rows [MAX_FRAMES];
  bit    frame_hist_en [MAX_FRAMES];
  int    vec_base [MAX_FRAMES+1];
  int    lab_base [MAX_FRAMES+1];
  int    word_base [MAX_FRAMES+1];
  int    vec_total = 0;
  int    lab_total = 0;
  int    word_total = 0;

  task automatic load_case(input string name);
    int rows;
    case_name = name;
    for (int i = 0; i <= 5 * MAX_FRAMES; i++)
      case_config[i] = '0;
    // class 3 is never produced, so an all-ones label marks a word the file did not fill
    for (int i = 0; i < MAX_LABELS; i++)
      case_labels[i] = '1;
    $readmemh({"tests/cases/", name, ".cfg"}, case_config);
    frame_count = int'(case_config[0]);
    if (frame_count < 1 || frame_count > MAX_FRAMES) begin
      fault($sformatf("case %s: %0d frames", name, frame_count));
      finish_run();
      return;
    end

    vec_base[0] = 0;
    lab_base[0] = 0;
    word_base[0] = 0;
    for (int f = 0; f < frame_count; f++) begin
      rows = int'(case_config[5*f + 5] & 32'h1FF);
      if (rows == 0 || rows > 270)
        rows = 270;
      frame_rows[f] = rows;
      frame_hist_en[f] = case_config[5*f + 1][0];
      vec_base[f+1] = vec_base[f] + rows * BEATS_PER_ROW;
      lab_base[f+1] = lab_base[f] + rows * LABELS_PER_ROW;
      word_base[f+1] = word_base[f] + rows * WORDS_PER_ROW;
    end
    vec_total = vec_base[frame_count];
    lab_total = lab_base[frame_count];
    word_total = word_base[frame_count];
    if (vec_total > MAX_BEATS || lab_total >= MAX_LABELS || word_total > MAX_WORDS) begin
      fault($sformatf("case %s is larger than the bench's storage", name));
      finish_run();
      return;
    end

    $readmemh({"tests/cases/", name, ".vec"}, case_vectors);
    $readmemh({"tests/cases/", name, ".lab"}, case_labels);
    $readmemh({"tests/cases/", name, ".hist"}, case_history);
    if (case_labels[lab_total-1][1:0] == 2'd3 || case_labels[lab_total][1:0] != 2'd3) begin
      fault($sformatf("case %s: label file does not hold exactly %0d labels", name, lab_total));
      finish_run();
      return;
    end
    $display("case %s: %0d frames, %0d beats, %0d labels, %0d history words",
             name, frame_count, vec_total, lab_total, word_total);
  endtask

  // STIMULUS SETTINGS

  int     vec_gap_pct = 0;
  bit     vec_video = 1'b0;
  int     lab_stall_pct = 0;
  int     out_stall_pct = 0;
  int     in_gap_pct = 0;
  int     stale_max = 0;
  int     burst_permille = 0;
  int     burst_max = 0;
  longint toggle_from = -1;
  longint toggle_to = -1;
  bit     client_keeps_sending = 1'b0;

  // RESET EPOCHS

  // Every core reset starts a new epoch. The drivers and scoreboards start
  // over at their first clock edge in the new epoch.
  int epoch = 0;
  bit abort = 1'b0;

  // VECTOR SOURCE

  int     vec_pos = 0;
  int     vec_frame = 0;
  int     vec_frames_open = 0;
  longint vec_pace_start = 0;
  int     vec_epoch = 0;
  int     commit_expect = 0;   // CTRL.commit: 0, 1, or 2 for either
  int     junk_max = 0;
  int     junk_left = 0;
  bit     vec_junk = 1'b0;
  int     release_edges = 0;

  // A two-flop release leaves every ready and valid low for the first three
  // core_clk edges after the pin rises.
  always @(posedge core_clk) begin
    if (!core_rst_n)
      release_edges = 0;
    else begin
      if (epoch != 0 && release_edges < 3 && (vec_ready || hist_in_ready || lab_valid || hist_out_valid))
        fault($sformatf("ready or valid high at core_clk edge %0d after the reset release", release_edges + 1));
      if (release_edges < 3)
        release_edges++;
    end
  end

  always @(posedge core_clk) begin
    bit taken;
    bit offer;
    if (vec_epoch != epoch) begin
      vec_epoch = epoch;
      vec_pos = 0;
      vec_frame = 0;
      vec_junk = 1'b0;
      random_vec = next_random(random_vec);
      junk_left = int'(random_vec % 32'(junk_max + 1));
      vec_valid <= 1'b0;
      vec_sof <= 1'b0;
    end else begin
      if (epoch != 0 && !core_rst_n && vec_ready)
        fault("vec_ready high during core reset");
      taken = vec_valid && vec_ready;
      if (taken && vec_junk) begin
        junk_left--;
        junk_sent++;
      end else if (taken) begin
        if (vec_sof && commit_expect == 1)
          commit_expect = 2;
        vec_pos++;
        if (vec_pos == vec_base[vec_frame+1]) begin
          vec_frame++;
          random_vec = next_random(random_vec);
          junk_left = int'(random_vec % 32'(junk_max + 1));
        end
      end
      if (!vec_valid || taken) begin
        // Beats between frames carry no sof and must be discarded.
        random_vec = next_random(random_vec);
        vec_junk = junk_left > 0 && vec_pos == vec_base[vec_frame];
        offer = vec_junk || vec_pos < vec_total;
        if (!vec_junk && vec_pos == vec_base[vec_frame] && vec_frame >= vec_frames_open)
          offer = 1'b0;
        if (vec_video && (core_cycle - vec_pace_start) * 3 < longint'(vec_pos) * 22)
          offer = 1'b0;
        if (int'(random_vec % 100) < vec_gap_pct)
          offer = 1'b0;
        vec_junk = vec_junk && offer;
        vec_valid <= offer;
        vec_sof <= offer && !vec_junk && vec_pos == vec_base[vec_frame];
        vec_data <= (offer && !vec_junk) ? case_vectors[vec_pos] : {next_random(random_vec), random_vec};
      end
    end
  end

  // LABEL SINK

  int     lab_pos = 0;
  int     lab_frame = 0;
  int     lab_epoch = 0;
  bit     lab_held = 1'b0;
  logic   lab_held_sof = 1'b0;
  logic [39:0] lab_held_data = '0;
  int     lab_burst = 0;
  longint last_output_cycle = 0;

  int     row_count = 0;
  longint row_start_cycle = 0;
  longint first_label_cycle = 0;
  longint row_cycles = 0;
  longint slot_margin = 1 << 30;

  function automatic string label_text(input logic [39:0] word);
    return $sformatf("class %0d fg %0d bg %0d fg_conf %0d bg_conf %0d r %0d",
                     word[1:0], word[7:2], word[13:8], word[19:14], word[25:20],
                     $signed(word[39:26]));
  endfunction

  task automatic check_label();
    int  in_frame;
    bit  expect_sof;
    if (lab_pos >= lab_total) begin
      fault($sformatf("label beyond the %0d of the case: %s", lab_total, label_text(lab_data)));
      return;
    end
    in_frame = lab_pos - lab_base[lab_frame];
    expect_sof = in_frame == 0;
    if (lab_data !== case_labels[lab_pos] || lab_sof !== expect_sof)
      fault($sformatf("label %0d (frame %0d, sub-block %0d,%0d): got sof %0d %s, expected sof %0d %s",
                      lab_pos, lab_frame, in_frame % SUB_COLS, in_frame / SUB_COLS,
                      lab_sof, label_text(lab_data), expect_sof, label_text(case_labels[lab_pos])));

    // row timing
    if (in_frame % SUB_COLS == 0) begin
      if (row_count == 0)
        first_label_cycle = core_cycle;
      else if (core_cycle - row_start_cycle > row_cycles)
        row_cycles = core_cycle - row_start_cycle;
      row_start_cycle = core_cycle;
    end
    if (in_frame % SUB_COLS == SUB_COLS - 1) begin
      if (vec_video) begin
        if (first_label_cycle + (row_count + 1) * SLOT_CYCLES - core_cycle < slot_margin)
          slot_margin = first_label_cycle + (row_count + 1) * SLOT_CYCLES - core_cycle;
        if (core_cycle > first_label_cycle + (row_count + 1) * SLOT_CYCLES)
          fault($sformatf("sub-block row %0d left at cycle %0d, after the end of its slot at %0d",
                          row_count, core_cycle - first_label_cycle, (row_count + 1) * SLOT_CYCLES));
      end
      row_count++;
    end

    lab_pos++;
    if (lab_pos == lab_base[lab_frame+1]) begin
      $display("frame %0d: %0d labels out by core cycle %0d", lab_frame,
               lab_base[lab_frame+1] - lab_base[lab_frame], core_cycle);
      lab_frame++;
    end
  endtask

  always @(posedge core_clk)
    sink_labels();

  task automatic sink_labels();
    bit   taken;
    logic ready;
    if (lab_epoch != epoch) begin
      lab_epoch = epoch;
      lab_pos = 0;
      lab_frame = 0;
      lab_held = 1'b0;
      row_count = 0;
    end
    if (epoch == 0) begin
      lab_ready <= 1'b0;
      return;
    end
    if (!core_rst_n && lab_valid)
      fault("lab_valid high during core reset");
    if (lab_held && (!lab_valid || lab_data !== lab_held_data || lab_sof !== lab_held_sof))
      fault("lab_valid, lab_sof or lab_data changed before the label was taken");

    taken = lab_valid && lab_ready;
    if (taken) begin
      check_label();
      last_output_cycle = core_cycle;
    end
    lab_held = lab_valid && !taken;
    lab_held_data = lab_data;
    lab_held_sof = lab_sof;

    random_lab = next_random(random_lab);
    if (core_cycle >= toggle_from && core_cycle < toggle_to)
      ready = !lab_ready;
    else if (lab_burst > 0) begin
      lab_burst--;
      ready = 1'b0;
    end else if (int'(random_lab % 1000) < burst_permille) begin
      lab_burst = int'((random_lab >> 10) % 32'(burst_max + 1));
      ready = 1'b0;
    end else
      ready = int'((random_lab >> 20) % 100) >= lab_stall_pct;
    lab_ready <= ready;
  endtask

  // HISTORY SINK

  int   word_pos = 0;
  int   word_frame = 0;
  int   out_epoch = 0;
  bit   out_held = 1'b0;
  logic out_held_sof = 1'b0;
  logic [31:0] out_held_data = '0;
  int   out_burst = 0;

  task automatic check_history_word();
    int in_frame;
    bit expect_sof;
    if (word_pos >= word_total) begin
      fault($sformatf("history word beyond the %0d of the case: %08h", word_total, hist_out_data));
      return;
    end
    in_frame = word_pos - word_base[word_frame];
    expect_sof = in_frame == 0;
    if (hist_out_data !== case_history[word_pos] || hist_out_sof !== expect_sof)
      fault($sformatf("history word %0d (frame %0d, word %0d): got sof %0d %08h, expected sof %0d %08h",
                      word_pos, word_frame, in_frame, hist_out_sof, hist_out_data,
                      expect_sof, case_history[word_pos]));
    history_store[word_pos] = hist_out_data;
    word_pos++;
    if (word_pos == word_base[word_frame+1])
      word_frame++;
  endtask

  always @(posedge core_clk)
    sink_history();

  task automatic sink_history();
    bit   taken;
    logic ready;
    if (out_epoch != epoch) begin
      out_epoch = epoch;
      word_pos = 0;
      word_frame = 0;
      out_held = 1'b0;
    end
    if (epoch == 0) begin
      hist_out_ready <= 1'b0;
      return;
    end
    if (!core_rst_n && hist_out_valid)
      fault("hist_out_valid high during core reset");
    if (out_held && (!hist_out_valid || hist_out_data !== out_held_data || hist_out_sof !== out_held_sof))
      fault("hist_out_valid, hist_out_sof or hist_out_data changed before the word was taken");

    taken = hist_out_valid && hist_out_ready;
    if (taken) begin
      check_history_word();
      last_output_cycle = core_cycle;
    end
    out_held = hist_out_valid && !taken;
    out_held_data = hist_out_data;
    out_held_sof = hist_out_sof;

    random_out = next_random(random_out);
    if (core_cycle >= toggle_from && core_cycle < toggle_to)
      ready = !hist_out_ready;
    else if (out_burst > 0) begin
      out_burst--;
      ready = 1'b0;
    end else if (int'(random_out % 1000) < burst_permille) begin
      out_burst = int'((random_out >> 10) % 32'(burst_max + 1));
      ready = 1'b0;
    end else
      ready = int'((random_out >> 20) % 100) >= out_stall_pct;
    hist_out_ready <= ready;
  endtask

  // HISTORY CLIENT

  // The client returns, for every frame that uses history, the words that
  // the block sent for the frame before it. client_frame is that frame.
  int client_frame = MAX_FRAMES;
  int client_word = 0;
  int client_stale = 0;
  int client_drain = 0;

  int client_epoch = 0;

  function automatic int next_history_frame(input int from);
    for (int f = from; f < frame_count; f++)
      if (f > 0 && frame_hist_en[f])
        return f;
    return frame_count;
  endfunction

  function automatic int pick_stale();
    random_in = next_random(random_in);
    return stale_max > 0 ? int'(random_in % 32'(stale_max + 1)) : 0;
  endfunction

  always @(posedge core_clk) begin
    bit taken;
    bit offer;
    int source;
    int words;
    taken = hist_in_valid && hist_in_ready;
    if (epoch != 0 && !core_rst_n && hist_in_ready)
      fault("hist_in_ready high during core reset");

    if (client_epoch != epoch) begin
      // A client that keeps sending finishes the frame it is in, without a
      // sof mark, before it starts over.
      client_epoch = epoch;
      client_drain = 0;
      if (client_keeps_sending && client_frame < frame_count && client_word > 0 && client_stale == 0)
        client_drain = word_base[client_frame] - word_base[client_frame-1] - client_word;
      client_frame = next_history_frame(1);
      client_word = 0;
      client_stale = pick_stale();
      if (client_drain == 0) begin
        hist_in_valid <= 1'b0;
        hist_in_sof <= 1'b0;
      end
    end else if (client_drain > 0) begin
      if (taken) begin
        client_drain--;
        client_drained++;
      end
      if (!hist_in_valid || taken) begin
        random_in = next_random(random_in);
        hist_in_valid <= client_drain > 0;
        hist_in_sof <= 1'b0;
        hist_in_data <= random_in;
      end
    end else begin
      if (taken) begin
        if (client_stale > 0) begin
          client_stale--;
          client_stale_sent++;
        end else begin
          client_word++;
          if (client_word == word_base[client_frame] - word_base[client_frame-1]) begin
            client_frame = next_history_frame(client_frame + 1);
            client_word = 0;
            client_stale = pick_stale();
          end
        end
      end
      if (!hist_in_valid || taken) begin
        random_in = next_random(random_in);
        offer = client_frame < frame_count && int'(random_in % 100) >= in_gap_pct;
        source = client_frame < frame_count ? word_base[client_frame-1] + client_word : 0;
        if (offer && client_stale == 0 && word_pos <= source)
          offer = 1'b0;
        hist_in_valid <= offer;
        hist_in_sof <= offer && client_stale == 0 && client_word == 0;
        hist_in_data <= (offer && client_stale == 0) ? history_store[source] : next_random(random_in);
      end
    end
  end

  // REGISTER MODEL

  logic [31:0] reg_expect [5];
  logic [31:0] reg_other [5];
  bit          reg_other_ok [5];

  function automatic logic [31:0] register_mask(input int address);
    case (address)
      0: return 32'h0000_0001;
      1: return 32'h0000_01FF;
      2: return 32'h0000_00FF;
      3: return 32'hFFFF_FFFF;
      4: return 32'h0000_01FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input int address);
    case (address)
      1: return 32'd128;
      2: return 32'h0000_0022;
      3: return 32'h0100_1008;
      4: return 32'd270;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void registers_to_reset();
    for (int a = 0; a < 5; a++) begin
      reg_expect[a] = register_reset(a);
      reg_other_ok[a] = 1'b0;
    end
    commit_expect = 0;
  endfunction

  // A write that met a reset was done with the written value or not at all,
  // so either value is accepted until a read settles it.
  function automatic void note_write(input logic [5:0] address, input logic [31:0] data, input bit clean);
    if (address < 5) begin
      if (clean) begin
        reg_expect[address] = data & register_mask(address);
        reg_other_ok[address] = 1'b0;
      end else begin
        reg_other[address] = data & register_mask(address);
        reg_other_ok[address] = 1'b1;
      end
    end
    if (address == 0 && data[1])
      commit_expect = clean ? 1 : 2;
  endfunction

  function automatic void check_read(input logic [5:0] address, input logic [31:0] value,
                                     input bit clean, input logic [31:0] prior,
                                     input logic [31:0] prior_other, input bit prior_other_ok);
    logic [31:0] field;
    logic [31:0] spare;
    bit          known;
    if (address >= 5) begin
      if (value != 32'h0)
        fault($sformatf("register %0d read %08h, expected 0", address, value));
      return;
    end
    field = value & register_mask(address);
    spare = value & ~register_mask(address);
    if (address == 0)
      spare[1] = 1'b0;
    if (spare != 32'h0)
      fault($sformatf("register %0d read %08h with unused bits set", address, value));

    known = field == reg_expect[address] || (reg_other_ok[address] && field == reg_other[address]);
    if (!clean)
      known = known || field == prior || (prior_other_ok && field == prior_other);
    if (!known)
      fault($sformatf("register %0d read %08h, expected %08h%s", address, field, reg_expect[address],
                      reg_other_ok[address] ? $sformatf(" or %08h", reg_other[address]) : ""));
    else if (clean) begin
      reg_expect[address] = field;
      reg_other_ok[address] = 1'b0;
    end

    if (address == 0 && clean) begin
      if (commit_expect != 2 && value[1] != commit_expect[0])
        fault($sformatf("CTRL.commit read %0d, expected %0d", value[1], commit_expect));
      if (commit_expect == 2 && !value[1])
        commit_expect = 0;
    end
  endfunction

  // REGISTER MASTER

  bit reg_lock = 1'b0;
  bit access_open = 1'b0;
  bit access_met_core_reset = 1'b0;
  int handshake_cycles = 0;

  task automatic reg_acquire();
    while (reg_lock)
      @(posedge reg_clk);
    reg_lock = 1'b1;
  endtask

  task automatic reg_release();
    reg_lock = 1'b0;
  endtask

  // Four-phase access from the next reg_clk edge. done is 0 when a reg reset
  // made the master abandon it.
  task automatic reg_access(input logic we, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done, output bit met_core_reset);
    int waited;
    done = 1'b0;
    met_core_reset = 1'b0;
    read_data = '0;
    @(posedge reg_clk);
    if (!reg_rst_n)
      return;
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= address;
    reg_wdata <= data;
    access_open = 1'b1;
    access_met_core_reset = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        access_open = 1'b0;
        met_core_reset = access_met_core_reset;
        return;
      end
      if (reg_ack)
        break;
      if (waited > 4000) begin
        fault($sformatf("no reg_ack for %0d reg_clk cycles", waited));
        finish_run();
      end
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    forever begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n || !reg_ack)
        break;
      if (waited > 4000) begin
        fault("reg_ack stays high after reg_req fell");
        finish_run();
      end
    end
    handshake_cycles = waited;
    done = 1'b1;
    access_open = 1'b0;
    met_core_reset = access_met_core_reset;
  endtask

  // Accesses with the model, for a master that already holds the port
  task automatic write_register(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    bit met;
    reg_access(1'b1, address, data, unused, done, met);
    note_write(address, data, done && !met);
    if (done)
      writes_done++;
  endtask

  task automatic read_register(input logic [5:0] address);
    logic [31:0] value;
    logic [31:0] prior;
    logic [31:0] prior_other;
    bit prior_other_ok;
    bit done;
    bit met;
    prior = address < 5 ? reg_expect[address] : '0;
    prior_other = address < 5 ? reg_other[address] : '0;
    prior_other_ok = address < 5 ? reg_other_ok[address] : 1'b0;
    reg_access(1'b0, address, '0, value, done, met);
    if (done) begin
      check_read(address, value, !met, prior, prior_other, prior_other_ok);
      reads_checked++;
    end
  endtask

  task automatic read_all_registers();
    for (int a = 0; a < 8; a++)
      read_register(6'(a));
    read_register(6'd63);
  endtask

  // REGISTER PORT MONITOR

  logic        mon_ack = 1'b0;
  logic        mon_req = 1'b0;
  logic        mon_in_reset = 1'b1;
  logic [31:0] mon_rdata = '0;
  bit          request_in_core_reset = 1'b0;

  always @(posedge reg_clk) begin
    if (epoch == 0) begin
    end else if (!reg_rst_n) begin
      if (reg_ack)
        fault("reg_ack high during reg reset");
    end else if (!mon_in_reset) begin
      if (reg_ack && !mon_ack && !mon_req)
        fault("reg_ack rose without reg_req");
      if (!reg_ack && mon_ack && mon_req)
        fault("reg_ack fell while reg_req was high");
      if (reg_ack && mon_ack && reg_rdata !== mon_rdata)
        fault("reg_rdata changed while reg_ack was high");
    end
    if (reg_req && !mon_req && !core_rst_n)
      request_in_core_reset = 1'b1;
    if (request_in_core_reset && reg_ack && !core_rst_n)
      fault("a request made during core reset was acknowledged before the core was out of reset");
    if (!reg_req)
      request_in_core_reset = 1'b0;
    mon_ack = reg_ack;
    mon_req = reg_req;
    mon_rdata = reg_rdata;
    mon_in_reset = !reg_rst_n;
  end

  // An acknowledge raised before a core reset may stay high until reg_req
  // falls, but none may rise during one.
  realtime ack_rise_time = 0.0;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (epoch != 0 && !core_rst_n)
      fault("reg_ack rose during core reset");
  end

  // RESETS

  task automatic check_core_outputs_low();
    #0.1;
    if (vec_ready || hist_in_ready || lab_valid || hist_out_valid)
      fault($sformatf("ready or valid still high after core reset assertion (vec_ready %0d hist_in_ready %0d lab_valid %0d hist_out_valid %0d)",
                      vec_ready, hist_in_ready, lab_valid, hist_out_valid));
  endtask

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    epoch++;
    abort = 1'b1;
    vec_frames_open = 0;
    registers_to_reset();
    if (access_open)
      access_met_core_reset = 1'b1;
  endtask

  task automatic core_reset_pulse();
    assert_core_reset();
    check_core_outputs_low();
    #(RESET_NS - 0.1);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse();
    reg_rst_n = 1'b0;
    #0.1;
    if (reg_ack)
      fault("reg_ack still high after reg reset assertion");
    #(RESET_NS - 0.1);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    reg_rst_n = 1'b0;
    assert_core_reset();
    check_core_outputs_low();
    if (reg_ack)
      fault("reg_ack still high after reg reset assertion");
    #(RESET_NS - 0.1);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // A random fraction of a cycle, so a reset edge never meets a clock edge
  task automatic off_edge(input real period);
    #(0.05 * period + 0.9 * period * real'(test_random(1000)) / 1000.0);
  endtask

  // Both synchronisers are first clocked out of reset, so the pins' falling
  // edge reaches every flop. A synchroniser that starts low in a two-state
  // simulator never makes the edge that clears flops behind clock gates.
  task automatic power_on_reset();
    #50;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    epoch++;
    registers_to_reset();
    #(RESET_NS + 50.0);
    reg_rst_n = 1'b1;
    #(13.3);
    core_rst_n = 1'b1;
  endtask

  // FRAME SEQUENCE

  task automatic write_settings(input int f, input bit with_ctrl);
    write_register(6'd1, case_config[5*f + 2]);
    write_register(6'd2, case_config[5*f + 3]);
    write_register(6'd3, case_config[5*f + 4]);
    write_register(6'd4, case_config[5*f + 5]);
    if (with_ctrl)
      write_register(6'd0, case_config[5*f + 1] & 32'h1);
  endtask

  // Commits frame f. The vector source holds the frame's first beat until
  // then, so CTRL.commit must read 1 here.
  task automatic commit_frame(input int f, input bit staged);
    reg_acquire();
    if (!abort) begin
      if (!staged)
        write_settings(f, 1'b0);
      write_register(6'd0, (case_config[5*f + 1] & 32'h1) | 32'h2);
      read_register(6'd0);
      if (!abort) begin
        if (f == 0)
          vec_pace_start = core_cycle;
        vec_frames_open = f + 1;
      end
    end
    reg_release();
  endtask

  task automatic wait_commit_taken();
    forever begin
      repeat (40) @(posedge reg_clk);
      if (abort)
        return;
      reg_acquire();
      if (!abort)
        read_register(6'd0);
      reg_release();
      if (abort || commit_expect == 0)
        return;
    end
  endtask

  // With straddle set, the next frame's settings are staged right after a
  // frame is opened, while its first beat is still on the way in.
  task automatic run_frames(input bit straddle);
    for (int f = 0; f < frame_count && !abort; f++) begin
      commit_frame(f, straddle && f > 0);
      if (straddle && f + 1 < frame_count && !abort) begin
        reg_acquire();
        if (!abort) begin
          write_settings(f + 1, 1'b1);
          read_all_registers();
        end
        reg_release();
      end
      if (!abort)
        wait_commit_taken();
    end
  endtask

  task automatic wait_case_done();
    last_output_cycle = core_cycle;
    while (!abort && (lab_pos < lab_total || word_pos < word_total)) begin
      @(posedge core_clk);
      if (core_cycle - last_output_cycle > QUIET_LIMIT) begin
        fault($sformatf("no output for %0d cycles: %0d of %0d labels and %0d of %0d history words out, %0d of %0d beats in",
                        QUIET_LIMIT, lab_pos, lab_total, word_pos, word_total, vec_pos, vec_total));
        finish_run();
      end
    end
  endtask

  task automatic run_case(input bit straddle);
    abort = 1'b0;
    fork
      run_frames(straddle);
      wait_case_done();
    join
  endtask

  // Nothing more may come out once the case is complete.
  task automatic idle_check(input int cycles);
    repeat (cycles) @(posedge core_clk);
    if (lab_pos != lab_total || word_pos != word_total)
      fault($sformatf("%0d labels and %0d history words out, expected %0d and %0d",
                      lab_pos, lab_total, word_pos, word_total));
  endtask

  // Check the block started over: registers at reset values, then the case
  // again from frame 0.
  task automatic start_over(input string what);
    $display("%s: block restarted at core cycle %0d, replaying case %s", what, core_cycle, case_name);
    abort = 1'b0;
    reg_acquire();
    read_all_registers();
    reg_release();
  endtask

  // The next case starts from a core reset. It is loaded while the reset is
  // asserted, so every driver and scoreboard starts the new epoch on it.
  task automatic next_case(input string name);
    reg_acquire();
    off_edge(core_period);
    assert_core_reset();
    load_case(name);
    check_core_outputs_low();
    #(RESET_NS - 0.1);
    core_rst_n = 1'b1;
    reg_release();
    start_over("next case");
  endtask

  // MID-TRAFFIC RESETS

  // Waits for a random point of traffic, or with at_row set for the last
  // labels of a sub-block row, takes the register port so no access is in
  // flight, and resets. mode: 0 core, 1 both. access: 0 none, 1 a request
  // raised during the reset, 2 a request in the first reg_clk cycle after it.
  task automatic reset_in_traffic(input int mode, input int access, input bit at_row);
    string kind;
    int target;
    logic [31:0] value;
    target = 200 + test_random(lab_total / 2);
    while (lab_pos < target)
      @(posedge core_clk);
    if (at_row) begin
      target = SUB_COLS - 20 + test_random(16);
      while ((lab_pos - lab_base[lab_frame]) % SUB_COLS != target)
        @(posedge core_clk);
    end else
      repeat (test_random(2000)) @(posedge core_clk);
    reg_acquire();
    off_edge(core_period);
    kind = mode == 0 ? "core" : "core and reg";
    $display("%s reset at core cycle %0d, label %0d, history word %0d, beat %0d",
             kind, core_cycle, lab_pos, word_pos, vec_pos);
    value = 32'(test_random(512));
    if (access == 1) begin
      fork
        if (mode == 0) core_reset_pulse(); else both_reset_pulse();
        begin
          #(RESET_NS / 4.0);
          write_register(6'd1, value);
        end
      join
    end else begin
      if (mode == 0)
        core_reset_pulse();
      else
        both_reset_pulse();
      if (access == 2)
        write_register(6'd1, value);
    end
    read_register(6'd1);
    reg_release();
  endtask

  // RESET SWEEPS OVER A REGISTER HANDSHAKE

  // One access per cycle of the handshake, with the reset asserted in that
  // cycle, then an access in the first reg_clk cycle after the release and a
  // read that settles the register model. kind: 0 core, 1 reg, 2 both.
  task automatic reset_sweep(input int kind);
    logic [31:0] value;
    logic [5:0]  address;
    int          cycles;
    string       name;
    reg_acquire();
    read_register(6'd2);
    cycles = handshake_cycles + 2;
    if (kind == 0)
      cycles = int'(real'(cycles) * REG_PERIOD / core_period) + 2;
    name = kind == 0 ? "core" : kind == 1 ? "reg" : "core and reg";
    $display("%s reset sweep over %0d cycles of a %0d-cycle handshake", name, cycles, handshake_cycles);
    for (int write = 0; write < 2; write++) begin
      for (int d = 0; d < cycles; d++) begin
        address = 6'(1 + test_random(4));
        value = 32'(test_random(32'h7FFF_FFFF)) & register_mask(address);
        fork
          begin
            if (write == 1)
              write_register(address, value);
            else
              read_register(address);
          end
          begin
            @(posedge reg_clk);
            if (kind == 0) begin
              repeat (d) @(posedge core_clk);
              off_edge(core_period);
              core_reset_pulse();
            end else begin
              repeat (d) @(posedge reg_clk);
              off_edge(REG_PERIOD);
              if (kind == 1)
                reg_reset_pulse();
              else
                both_reset_pulse();
            end
          end
        join
        read_register(address);
        read_register(6'd0);
      end
    end
    reg_release();
  endtask

  // A request raised while the core is in reset is served once it is out.
  task automatic request_during_core_reset();
    logic [31:0] value;
    reg_acquire();
    value = 32'(test_random(512));
    fork
      core_reset_pulse();
      begin
        #(RESET_NS / 3.0);
        write_register(6'd1, value);
      end
    join
    read_register(6'd1);
    core_reset_pulse();
    write_register(6'd4, 32'd3);
    read_register(6'd4);
    read_all_registers();
    reg_release();
  endtask

  // A read or write of PHASE with the core reset asserted 0 to 24 core cycles
  // after reg_req rose, so the reset meets the request before, during and
  // after the core's acknowledge. A request acknowledged before the reset
  // ends normally. Any other is served after the release: a read returns the
  // reset value and a write stays.
  int acked_before_reset = 0;
  int served_after_reset = 0;

  function automatic logic [31:0] other_phase(input logic [31:0] avoid);
    logic [31:0] value;
    do
      value = 32'(test_random(512));
    while (value == avoid || value == register_reset(1));
    return value;
  endfunction

  task automatic request_across_core_reset();
    logic [31:0] earlier;
    logic [31:0] value;
    logic [31:0] read_data;
    bit          done;
    bit          met;
    bit          acked;
    realtime     request_time;
    reg_acquire();
    for (int write = 0; write < 2; write++) begin
      for (int d = 0; d <= 24; d++) begin
        earlier = other_phase(register_reset(1));
        value = other_phase(earlier);
        write_register(6'd1, earlier);
        fork
          reg_access(1'(write), 6'd1, value, read_data, done, met);
          begin
            wait (reg_req);
            request_time = $realtime;
            repeat (d) @(posedge core_clk);
            off_edge(core_period);
            acked = ack_rise_time >= request_time;
            core_reset_pulse();
          end
        join

        if (!done)
          fault("request across a core reset was abandoned");
        else if (acked) begin
          acked_before_reset++;
          if (write == 0 && read_data !== earlier)
            fault($sformatf("PHASE read %08h before a core reset, expected %08h", read_data, earlier));
        end else begin
          served_after_reset++;
          if (write == 0 && read_data !== register_reset(1))
            fault($sformatf("PHASE read %08h across a core reset %0d core cycles after reg_req, expected the reset value %08h",
                            read_data, d, register_reset(1)));
        end
        if (write == 0)
          reads_checked++;
        else begin
          note_write(6'd1, value, !acked);
          writes_done++;
        end
        read_register(6'd1);
      end
    end
    $display("request across core reset: %0d acknowledged before the reset, %0d served after it",
             acked_before_reset, served_after_reset);
    if (acked_before_reset == 0 || served_after_reset == 0)
      fault("the core reset sweep did not cross the acknowledge");
    reg_release();
  endtask

  // REGISTER MAP WALK

  task automatic register_walk();
    logic [31:0] value;
    reg_acquire();
    read_all_registers();
    for (int a = 0; a < 8; a++)
      write_register(6'(a), 32'hFFFF_FFFD);
    write_register(6'd63, 32'hFFFF_FFFF);
    read_all_registers();
    for (int a = 0; a < 8; a++) begin
      value = next_random(32'(a + 17 * seed)) & ~32'h2;
      write_register(6'(a), value);
      read_register(6'(a));
    end
    read_all_registers();
    reg_release();
  endtask

  // TESTS

  task automatic set_stalls(input int level);
    vec_gap_pct = 10 + test_random(10 * level);
    lab_stall_pct = 10 + test_random(10 * level);
    out_stall_pct = 10 + test_random(10 * level);
    in_gap_pct = 10 + test_random(10 * level);
    burst_permille = 1;
    burst_max = 1200;
    toggle_from = 3000 + test_random(3000);
    toggle_to = toggle_from + 4000;
    $display("stalls: vec %0d%% lab %0d%% hist_out %0d%% hist_in %0d%%, bursts to %0d cycles, ready toggling in cycles %0d to %0d",
             vec_gap_pct, lab_stall_pct, out_stall_pct, in_gap_pct, burst_max, toggle_from, toggle_to);
  endtask

  initial begin : main
    string override;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_test = next_random(32'h9E37_79B9 ^ 32'(seed));
    random_vec = next_random(32'h85EB_CA6B ^ 32'(seed));
    random_lab = next_random(32'hC2B2_AE35 ^ 32'(seed));
    random_out = next_random(32'h27D4_EB2F ^ 32'(seed));
    random_in = next_random(32'h1656_67B1 ^ 32'(seed));
    $display("test %s, seed %0d, core_clk %0.3f ns, reg_clk %0.1f ns", test_name, seed, core_period, REG_PERIOD);

    if (test_name == "regs")
      case_name = "regs";
    else if (test_name == "directed")
      case_name = "directed";
    else if (test_name == "short")
      case_name = "short";
    else if (test_name == "stalls" && seed % 3 == 2)
      case_name = "regs";
    else
      case_name = "workload";
    if ($value$plusargs("case=%s", override))
      case_name = override;
    load_case(case_name);
    if (test_name != "workload" && test_name != "video" && test_name != "directed") begin
      junk_max = 5;
      stale_max = 20;
    end
    power_on_reset();
    @(posedge core_clk);

    if (test_name == "workload" || test_name == "directed" || test_name == "short") begin
      run_case(1'b0);
      idle_check(test_name == "short" ? 20000 : 2000);
      if (test_name == "directed" || test_name == "short") begin
        next_case(test_name == "directed" ? "random" : "rounding");
        run_case(1'b0);
        idle_check(2000);
      end
      if (test_name == "workload") begin
        $display("FIGURE row_cycles %0d", row_cycles);
        if (row_cycles > SLOT_CYCLES)
          fault($sformatf("row_cycles %0d above the %0d-cycle row time", row_cycles, SLOT_CYCLES));
      end

    end else if (test_name == "video") begin
      vec_video = 1'b1;
      run_case(1'b0);
      idle_check(2000);
      $display("FIGURE slot_margin %0d", slot_margin);

    end else if (test_name == "stalls") begin
      set_stalls(seed == 3 ? 5 : 3);
      stale_max = 40;
      junk_max = 7;
      run_case(1'b0);
      idle_check(3000);

    end else if (test_name == "regs") begin
      register_walk();
      run_case(1'b1);
      idle_check(2000);

    end else if (test_name == "reset_core") begin
      reset_sweep(0);
      request_during_core_reset();
      request_across_core_reset();
      fork
        run_case(1'b0);
        reset_in_traffic(0, 1, 1'b1);
      join
      start_over("core reset with a request during it");
      fork
        run_case(1'b0);
        reset_in_traffic(0, 2, 1'b0);
      join
      start_over("core reset with a request after it");
      run_case(1'b0);
      idle_check(2000);

    end else if (test_name == "reset_reg") begin
      in_gap_pct = 20;
      fork
        run_case(1'b0);
        begin
          repeat (3000) @(posedge core_clk);
          reset_sweep(1);
        end
      join
      idle_check(2000);

    end else if (test_name == "reset_both") begin
      reset_sweep(2);
      abort = 1'b0;
      fork
        run_case(1'b0);
        reset_in_traffic(1, 2, 1'b1);
      join
      start_over("core and reg reset");
      run_case(1'b0);
      idle_check(2000);

    end else if (test_name == "history") begin
      client_keeps_sending = 1'b1;
      in_gap_pct = 30;
      fork
        run_case(1'b0);
        begin
          // reset while the client is inside a frame's history words
          int target;
          target = 100 + test_random(600);
          while (client_frame < 1 || client_frame >= frame_count || client_word < target)
            @(posedge core_clk);
          reg_acquire();
          off_edge(core_period);
          $display("core reset at core cycle %0d with the history client at word %0d of frame %0d",
                   core_cycle, client_word, client_frame);
          core_reset_pulse();
          reg_release();
        end
      join
      start_over("core reset during history");
      run_case(1'b0);
      idle_check(2000);
      if (client_drained == 0)
        fault("the history client sent no words between the reset and its restart");

      // A slow client: fewer history words than the one per two cycles that
      // the issue uses, so the prefetch queue runs empty before most words and
      // refills from idle. The label and hist_out queues then empty too.
      next_case("workload");
      client_keeps_sending = 1'b0;
      in_gap_pct = 80;
      run_case(1'b0);
      idle_check(2000);

    end else
      fault($sformatf("unknown test %s", test_name));

    reg_acquire();
    read_all_registers();
    reg_release();
    finish_run();
  end

endmodule
