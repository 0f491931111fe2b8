// Boundary tracker with its history buffers, frame filter, row loop and history drain.
module boundary_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rk_valid,
  input  logic        rk_hx,
  input  logic        rk_hy,          // not needed by the tracker
  input  logic        rk_row_start,
  input  logic        rk_frame_start,
  input  logic        rk_frame_end,   // not needed by the tracker
  input  logic        rk_has_fg,      // not needed by the tracker
  input  logic        rk_has_bg,
  input  logic [5:0]  rk_fg_index,
  input  logic [5:0]  rk_bg_index,
  input  logic [5:0]  rk_fg_conf,
  input  logic [5:0]  rk_bg_conf,
  input  logic [15:0] rk_growth,
  input  logic [58:0] cur_set,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        iss_valid,
  input  logic        iss_pair,
  input  logic        iss_hist,
  output logic        p_avail,
  output logic        u_avail,

  input  logic        hw_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [58:0] hw_set,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        hw_take,

  input  logic        hist_in_valid,
  input  logic        hist_in_sof,
  input  logic [31:0] hist_in_data,
  output logic        hist_in_ready,

  output logic        hist_out_valid,
  output logic        hist_out_sof,
  output logic [31:0] hist_out_data,
  input  logic        hist_out_ready,

  output logic        tk_valid,
  output logic        tk_frame_start,
  output logic        tk_has_bg,
  output logic [5:0]  tk_fg_index,
  output logic [5:0]  tk_bg_index,
  output logic [5:0]  tk_fg_conf,
  output logic [5:0]  tk_bg_conf,
  output logic [15:0] tk_r
);

  localparam int RING_WORDS = 512;
  localparam int FETCH_DEPTH = 4;   // prefetch words queued or in flight
  localparam int DRAIN_DEPTH = 4;   // hist_out words queued or in flight

  // HISTORY INPUT SKID BUFFER

  logic        skid_push;
  logic        skid_pop;
  logic        skid_valid;
  logic        skid_sof;
  logic [31:0] skid_data;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_write_slot;
  logic        skid_read_slot;
  logic [32:0] skid_word [2];

  assign skid_push = hist_in_valid && hist_in_ready;
  assign skid_valid = (skid_count != 2'd0);
  assign {skid_sof, skid_data} = skid_word[skid_read_slot];
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // Ready is a flop, so it is lowered while one word is stored and another may arrive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write_slot <= 1'b0;
      skid_read_slot <= 1'b0;
      hist_in_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write_slot <= ~skid_write_slot;
      end
      if (skid_pop) begin
        skid_read_slot <= ~skid_read_slot;
      end
      hist_in_ready <= (skid_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_word[skid_write_slot] <= {hist_in_sof, hist_in_data};
    end
  end

  // P WRITER

  localparam logic [1:0] WRITER_IDLE = 2'd0;  // no frame, or frame without history
  localparam logic [1:0] WRITER_SEEK = 2'd1;  // waiting for hist_in_sof
  localparam logic [1:0] WRITER_TAKE = 2'd2;
  localparam logic [1:0] WRITER_DONE = 2'd3;  // hw_take asserted

  logic [1:0]  writer_state;
  logic [17:0] words_left;
  logic [17:0] frame_words;
  logic        skid_discard;
  logic        skid_take;
  logic        p_read;
  logic        p_write;
  logic [9:0]  p_used;

  assign frame_words = 18'(19'(hw_set[58:50]) * 19'd960);

  // Outside a frame that takes history, words without a start mark are dropped at full
  // rate and a start mark is held until such a frame arrives.
  assign skid_discard = skid_valid && !skid_sof && (writer_state != WRITER_TAKE);
  assign skid_take = skid_valid && ((writer_state == WRITER_TAKE) || ((writer_state == WRITER_SEEK) && skid_sof));
  assign p_write = skid_take && !p_read && (p_used != 10'(RING_WORDS));

  // The writer's state comes from the hist_in skid at the pins, so a write only selects the
  // ring's count, which is formed beside the P macro.
  logic [9:0] p_used_up;
  logic [9:0] p_used_down;

  assign p_used_up = p_used + 10'd1;
  assign p_used_down = p_used - 10'd1;
  assign skid_pop = skid_discard || p_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_state <= WRITER_IDLE;
      words_left <= 18'd0;
      hw_take <= 1'b0;
    end else begin
      case (writer_state)
        WRITER_IDLE: begin
          if (hw_valid) begin
            if (hw_set[0]) begin
              writer_state <= WRITER_SEEK;
              words_left <= frame_words;
            end else begin
              writer_state <= WRITER_DONE;
              hw_take <= 1'b1;
            end
          end
        end
        WRITER_SEEK, WRITER_TAKE: begin
          if (p_write) begin
            words_left <= words_left - 18'd1;
            if (words_left == 18'd1) begin
              writer_state <= WRITER_DONE;
              hw_take <= 1'b1;
            end else begin
              writer_state <= WRITER_TAKE;
            end
          end
        end
        default: begin
          writer_state <= WRITER_IDLE;
          hw_take <= 1'b0;
        end
      endcase
    end
  end

  // P RING ACCESS

  // Prefetch reads have the port first and hist_in writes use the free cycles.
  logic [8:0]  p_write_pointer;
  logic [8:0]  p_read_pointer;
  logic [9:0]  p_fill;        // written and not yet read
  logic [9:0]  p_unclaimed;   // written and not yet claimed by the issue point
  logic [9:0]  p_unclaimed_next;
  logic [2:0]  fetch_count;
  logic        fetch_pop;
  logic        p_claim;
  logic        p_enable;
  logic        p_request_write;
  logic [8:0]  p_address;
  logic [31:0] p_write_data;
  logic        p_write_done;

  assign p_read = (p_fill != 10'd0) && (fetch_count != 3'(FETCH_DEPTH));
  assign p_claim = iss_valid && iss_pair && iss_hist;
  assign p_write_done = p_enable && p_request_write;
  assign p_unclaimed_next = p_unclaimed + {9'd0, p_write_done} - {9'd0, p_claim};

  // The claim comes from the issue point at the far end of the die within the cycle, so the
  // credit flag only selects on it instead of waiting for the count.
  logic p_unclaimed_zero;
  logic p_unclaimed_one;

  assign p_unclaimed_zero = p_unclaimed == 10'd0;
  assign p_unclaimed_one = p_unclaimed == 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_enable <= 1'b0;
      p_request_write <= 1'b0;
      p_write_pointer <= 9'd0;
      p_read_pointer <= 9'd0;
      p_used <= 10'd0;
      p_fill <= 10'd0;
      p_unclaimed <= 10'd0;
      p_avail <= 1'b0;
      fetch_count <= 3'd0;
    end else begin
      p_enable <= p_read || p_write;
      p_request_write <= p_write;
      if (p_write) begin
        p_write_pointer <= p_write_pointer + 9'd1;
      end
      if (p_read) begin
        p_read_pointer <= p_read_pointer + 9'd1;
      end
      p_used <= p_write ? p_used_up : p_read ? p_used_down : p_used;
      p_fill <= p_fill + {9'd0, p_write_done} - {9'd0, p_read};
      p_unclaimed <= p_unclaimed_next;
      p_avail <= p_claim ? !(p_unclaimed_one && !p_write_done || p_unclaimed_zero && p_write_done)
                         : !p_unclaimed_zero || p_write_done;
      fetch_count <= fetch_count + {2'd0, p_read} - {2'd0, fetch_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (p_read) begin
      p_address <= p_read_pointer;
    end else begin
      p_address <= p_write_pointer;
    end
    p_write_data <= skid_data;
  end

  logic [31:0] p_read_data;

  sram_512x32 u_history_p (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (p_enable),
    .write      (p_request_write),
    .address    (p_address),
    .write_data (p_write_data),
    .read_data  (p_read_data)
  );

  // P PREFETCH

  // The capture register loads every cycle and sits beside the macro, because the
  // macro's clock-to-output leaves no room for logic in front of it.
  logic        p_read_pending;
  logic        p_capture_valid;
  logic [31:0] p_capture;
  logic [31:0] fetch_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_read_pending <= 1'b0;
      p_capture_valid <= 1'b0;
    end else begin
      p_read_pending <= p_enable && !p_request_write;
      p_capture_valid <= p_read_pending;
    end
  end

  always_ff @(posedge clk) begin
    p_capture <= p_read_data;
  end

  head_fifo #(
    .WIDTH (32),
    .DEPTH (FETCH_DEPTH)
  ) u_prefetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (p_capture_valid),
    .push_data  (p_capture),
    .pop        (fetch_pop),
    /* verilator lint_off PINCONNECTEMPTY */
    .head_valid (),  // a word is always there when its pair reaches the filter
    /* verilator lint_on PINCONNECTEMPTY */
    .head_data  (fetch_word)
  );

  // FRAME FILTER, CYCLE 8

  logic               hist_use_copy;
  logic [3:0]         k_frame_copy;
  logic [3:0]         k_row_copy;
  logic               hist_use_now;
  logic [3:0]         k_frame_now;
  logic [3:0]         k_row_now;
  logic signed [15:0] history_value;
  logic signed [15:0] e_next;

  // The frame's settings come from a copy of cur_set taken here one cycle later, so the
  // filter starts from flops of its own. cur_set moves at least eight cycles before the frame's
  // first sub-block reaches this stage, and the check below holds the design to that.
  logic [17:0] near_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_set <= '0;
    end else begin
      near_set <= cur_set[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && rk_valid && rk_frame_start) begin
      assert (near_set == cur_set[17:0])
        else $error("frame settings changed in the cycle before the frame reached the tracker");
    end
  end

  assign hist_use_now = rk_frame_start ? near_set[0] : hist_use_copy;
  assign k_frame_now = rk_frame_start ? near_set[13:10] : k_frame_copy;
  assign k_row_now = rk_frame_start ? near_set[17:14] : k_row_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_use_copy <= 1'b0;
      k_frame_copy <= 4'd0;
      k_row_copy <= 4'd0;
    end else if (rk_valid && rk_frame_start) begin
      hist_use_copy <= near_set[0];
      k_frame_copy <= near_set[13:10];
      k_row_copy <= near_set[17:14];
    end
  end

  assign history_value = !hist_use_now ? 16'sd0 : rk_hx ? fetch_word[31:16] : fetch_word[15:0];

  // The head word stays until the odd sub-block of its pair has used it.
  assign fetch_pop = rk_valid && rk_hx && hist_use_now;

  shift_gain_step u_frame_filter (
    .base   (history_value),
    .target (rk_growth),
    .shift  (k_frame_now),
    .result (e_next)
  );

  logic               e_valid;
  logic signed [15:0] e_value;
  logic [3:0]         e_k_row;
  logic               e_row_start;
  logic               e_frame_start;
  logic               e_hx;
  logic               e_has_bg;
  logic [5:0]         e_fg_index;
  logic [5:0]         e_bg_index;
  logic [5:0]         e_fg_conf;
  logic [5:0]         e_bg_conf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= rk_valid;
    end
  end

  // Both confidences travel with e so that a hold of the loop can be added beside it.
  always_ff @(posedge clk) begin
    if (rk_valid) begin
      e_value <= e_next;
      e_k_row <= k_row_now;
      e_row_start <= rk_row_start;
      e_frame_start <= rk_frame_start;
      e_hx <= rk_hx;
      e_has_bg <= rk_has_bg;
      e_fg_index <= rk_fg_index;
      e_bg_index <= rk_bg_index;
      e_fg_conf <= rk_fg_conf;
      e_bg_conf <= rk_bg_conf;
    end
  end

  // ROW LOOP, CYCLE 9

  tracker_loop u_loop (
    .clk       (clk),
    .valid     (e_valid),
    .row_start (e_row_start),
    .k_row     (e_k_row),
    .e         (e_value),
    .r         (tk_r)
  );

  logic tk_hx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tk_valid <= 1'b0;
    end else begin
      tk_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e_valid) begin
      tk_frame_start <= e_frame_start;
      tk_hx <= e_hx;
      tk_has_bg <= e_has_bg;
      tk_fg_index <= e_fg_index;
      tk_bg_index <= e_bg_index;
      tk_fg_conf <= e_fg_conf;
      tk_bg_conf <= e_bg_conf;
    end
  end

  // U RING ACCESS

  // One write per pair has the port first and the drain reads use the free cycles.
  logic [15:0] even_r;
  logic        even_frame_start;
  logic        u_write;
  logic        u_read;
  logic [8:0]  u_write_pointer;
  logic [8:0]  u_read_pointer;
  logic [9:0]  u_fill;        // written and not yet read
  logic [9:0]  u_free;        // neither claimed nor holding an undrained word
  logic [9:0]  u_free_next;
  logic        u_free_zero;    // the claim selects between these, as for p_avail
  logic        u_free_one;
  logic [2:0]  drain_count;
  logic        drain_take;
  logic        u_claim;
  logic        sof_pending;
  logic [8:0]  sof_slot;
  logic        u_read_sof;
  logic        u_enable;
  logic        u_request_write;
  logic        u_request_sof;
  logic [8:0]  u_address;
  logic [31:0] u_write_data;
  logic        u_write_done;

  always_ff @(posedge clk) begin
    if (tk_valid && !tk_hx) begin
      even_r <= tk_r;
      even_frame_start <= tk_frame_start;
    end
  end

  assign u_write = tk_valid && tk_hx;
  assign u_read = !u_write && (u_fill != 10'd0) && (drain_count != 3'(DRAIN_DEPTH));
  assign u_claim = iss_valid && iss_pair;
  assign u_write_done = u_enable && u_request_write;
  assign u_free_next = u_free + {9'd0, u_read} - {9'd0, u_claim};
  assign u_free_zero = u_free == 10'd0;
  assign u_free_one = u_free == 10'd1;
  assign drain_take = hist_out_valid && hist_out_ready;

  // The ring never holds a whole frame, so at most one start of frame is in it.
  assign u_read_sof = sof_pending && (u_read_pointer == sof_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_enable <= 1'b0;
      u_request_write <= 1'b0;
      u_request_sof <= 1'b0;
      u_write_pointer <= 9'd0;
      u_read_pointer <= 9'd0;
      u_fill <= 10'd0;
      u_free <= 10'(RING_WORDS);
      u_avail <= 1'b0;
      drain_count <= 3'd0;
      sof_pending <= 1'b0;
      sof_slot <= 9'd0;
    end else begin
      u_enable <= u_write || u_read;
      u_request_write <= u_write;
      u_request_sof <= u_read && u_read_sof;
      if (u_write) begin
        u_write_pointer <= u_write_pointer + 9'd1;
      end
      if (u_read) begin
        u_read_pointer <= u_read_pointer + 9'd1;
      end
      u_fill <= u_fill + {9'd0, u_write_done} - {9'd0, u_read};
      u_free <= u_free_next;
      u_avail <= u_claim ? !(u_free_one && !u_read || u_free_zero && u_read) : !u_free_zero || u_read;
      drain_count <= drain_count + {2'd0, u_read} - {2'd0, drain_take};
      if (u_write && even_frame_start) begin
        sof_pending <= 1'b1;
        sof_slot <= u_write_pointer;
      end else if (u_read && u_read_sof) begin
        sof_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (u_write) begin
      u_address <= u_write_pointer;
    end else begin
      u_address <= u_read_pointer;
    end
    u_write_data <= {tk_r, even_r};
  end

  logic [31:0] u_read_data;

  sram_512x32 u_history_u (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (u_enable),
    .write      (u_request_write),
    .address    (u_address),
    .write_data (u_write_data),
    .read_data  (u_read_data)
  );

  // HISTORY OUTPUT

  logic        u_read_pending;
  logic        u_pending_sof;
  logic        u_capture_valid;
  logic        u_capture_sof;
  logic [31:0] u_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_read_pending <= 1'b0;
      u_pending_sof <= 1'b0;
      u_capture_valid <= 1'b0;
      u_capture_sof <= 1'b0;
    end else begin
      u_read_pending <= u_enable && !u_request_write;
      u_pending_sof <= u_request_sof;
      u_capture_valid <= u_read_pending;
      u_capture_sof <= u_pending_sof;
    end
  end

  always_ff @(posedge clk) begin
    u_capture <= u_read_data;
  end

  // The queue head is the output register, advanced by hist_out_ready straight from the pin.
  head_fifo #(
    .WIDTH (33),
    .DEPTH (DRAIN_DEPTH)
  ) u_drain (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (u_capture_valid),
    .push_data  ({u_capture_sof, u_capture}),
    .pop        (hist_out_ready),
    .head_valid (hist_out_valid),
    .head_data  ({hist_out_sof, hist_out_data})
  );

endmodule
