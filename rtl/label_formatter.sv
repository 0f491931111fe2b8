// Label formatter with the class decision, the 40-bit label word and the label queue.
module label_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [58:0] cur_set,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        iss_valid,
  output logic        lab_avail,

  input  logic        tk_valid,
  input  logic        tk_frame_start,
  input  logic        tk_has_bg,
  input  logic [5:0]  tk_fg_index,
  input  logic [5:0]  tk_bg_index,
  input  logic [5:0]  tk_fg_conf,
  input  logic [5:0]  tk_bg_conf,
  input  logic [15:0] tk_r,

  output logic        lab_valid,
  output logic        lab_sof,
  output logic [39:0] lab_data,
  input  logic        lab_ready
);

  localparam int QUEUE_DEPTH = 16;

  // THRESHOLDS

  logic [11:0] t_cover_copy;
  logic [11:0] t_uncover_copy;
  logic [11:0] t_cover;
  logic [11:0] t_uncover;

  // As in the tracker, the thresholds come from a copy of cur_set taken one cycle later.
  logic [23:0] near_thresholds;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_thresholds <= '0;
    end else begin
      near_thresholds <= cur_set[49:26];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && tk_valid && tk_frame_start) begin
      assert (near_thresholds == cur_set[49:26])
        else $error("thresholds changed in the cycle before the frame reached the label stage");
    end
  end

  assign t_cover = tk_frame_start ? near_thresholds[11:0] : t_cover_copy;
  assign t_uncover = tk_frame_start ? near_thresholds[23:12] : t_uncover_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_cover_copy <= 12'd0;
      t_uncover_copy <= 12'd0;
    end else if (tk_valid && tk_frame_start) begin
      t_cover_copy <= near_thresholds[11:0];
      t_uncover_copy <= near_thresholds[23:12];
    end
  end

  // CLASS, CYCLE 10

  logic signed [16:0] velocity;
  logic               covering;
  logic               uncovering;
  logic [1:0]         label_class;

  assign velocity = 17'(signed'(tk_r));
  assign covering = tk_has_bg && (velocity >= signed'({5'd0, t_cover}));
  assign uncovering = tk_has_bg && (velocity + signed'({5'd0, t_uncover}) <= 17'sd0);

  always_comb begin
    if (covering) begin
      label_class = 2'd1;
    end else if (uncovering) begin
      label_class = 2'd2;
    end else begin
      label_class = 2'd0;
    end
  end

  // LABEL WORD

  logic        in_range;
  logic [13:0] velocity_saturated;
  logic [39:0] label_word;

  assign in_range = (tk_r[15:13] == 3'b000) || (tk_r[15:13] == 3'b111);
  assign velocity_saturated = in_range ? tk_r[13:0] : tk_r[15] ? 14'h2000 : 14'h1fff;

  assign label_word = {velocity_saturated, tk_bg_conf, tk_fg_conf, tk_bg_index, tk_fg_index, label_class};

  // LABEL QUEUE

  // The queue head is the output register, so a label enters it directly when it is
  // free or being taken, and lab_ready from the pin advances it.
  head_fifo #(
    .WIDTH (41),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (tk_valid),
    .push_data  ({tk_frame_start, label_word}),
    .pop        (lab_ready),
    .head_valid (lab_valid),
    .head_data  ({lab_sof, lab_data})
  );

  // CREDITS

  // Every issued sub-block holds an entry from its issue until its label is taken.
  logic [4:0] free_entries;
  logic [4:0] free_entries_next;
  logic       label_taken;

  assign label_taken = lab_valid && lab_ready;
  assign free_entries_next = free_entries + {4'd0, label_taken} - {4'd0, iss_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_entries <= 5'(QUEUE_DEPTH);
      lab_avail <= 1'b0;
    end else begin
      free_entries <= free_entries_next;
      lab_avail <= (free_entries_next >= 5'd2);
    end
  end

endmodule
