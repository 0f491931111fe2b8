// Issue point for sub-blocks, with credit checks and band read requests.
module issue_ctrl #(
  parameter int CAND_COLS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fq_valid,
  input  logic [58:0] fq_set,
  output logic        fq_pop,

  input  logic [3:0]  rows_written,
  output logic [3:0]  rows_done,

  input  logic        p_avail,
  input  logic        u_avail,
  input  logic        lab_avail,
  output logic        iss_valid,
  output logic        iss_pair,
  output logic        iss_hist,
  output logic [58:0] cur_set,

  output logic [7:0]  rd_enable,
  output logic [8:0]  rd_column,
  output logic [2:0]  rd_base_slot,
  output logic [4:0]  rd_inside,
  output logic        rd_col_valid,
  output logic        rd_col_frame_start,
  output logic        rd_sb_valid,
  output logic        rd_sb_hx,
  output logic        rd_sb_hy,
  output logic        rd_sb_row_start,
  output logic        rd_sb_frame_start,
  output logic        rd_sb_frame_end
);

  localparam int LEFT_COLS = CAND_COLS / 2;             // window columns left of an even sub-block
  localparam int LAST_PRELOAD = CAND_COLS - 2;
  localparam int LEAD_COLS = CAND_COLS - 1 - LEFT_COLS;
  localparam bit ODD_SHIFT = (CAND_COLS % 2) == 0;      // odd sub-block's window one column further right
  localparam int LAST_COLUMN = 479;

  // POSITION

  logic       frame_active;
  logic [8:0] frame_row;                       // block row within the frame
  logic       half_row;                        // sub-block row within the block row
  logic [3:0] global_row;                      // running block row, modulo 16
  logic       preloading;
  logic [1:0] preload_index;
  logic [8:0] block_column;
  logic       odd_next;

  logic [8:0] rows_left;                       // block rows of the frame after this one
  logic       last_frame_row;
  logic       last_column;

  // The rows left count down from the frame's row count, so no entry decision waits on a
  // subtraction from cur_set, whose flops feed the whole die.
  assign last_frame_row = (rows_left == 9'd0);
  assign last_column = (block_column == 9'(LAST_COLUMN));

  // ROWS WRITTEN

  // Block rows R to R+2 must be written, clipped to the last row of the frame.
  logic [3:0] rows_needed;
  logic [3:0] rows_ahead;
  logic       rows_ready;

  assign rows_needed = (rows_left >= 9'd2) ? 4'd3 : 4'(rows_left + 9'd1);
  assign rows_ahead = rows_written - global_row;
  assign rows_ready = (rows_ahead >= rows_needed);

  // ENTRY DECISION

  logic load_frame;
  logic preload_entry;
  logic even_entry;
  logic odd_entry;
  logic shift_entry;
  logic reload_entry;
  logic column_entry;
  logic credits_ready;

  // Credits are checked for the pair at the even sub-block, and the odd one follows in the
  // next cycle unconditionally.
  assign credits_ready = (p_avail || !cur_set[0]) && u_avail && lab_avail;
  assign load_frame = !frame_active && fq_valid;
  assign odd_entry = frame_active && odd_next;
  assign preload_entry = frame_active && !odd_next && preloading && rows_ready;
  assign even_entry = frame_active && !odd_next && !preloading && rows_ready && credits_ready;
  assign column_entry = preload_entry || shift_entry || reload_entry;

  assign fq_pop = load_frame;
  assign iss_valid = even_entry || odd_entry;
  assign iss_pair = even_entry;
  assign iss_hist = cur_set[0];

  // COLUMN AND ROWS READ

  logic signed [10:0] entry_column;
  logic               column_inside;
  logic [4:0]         row_inside;
  logic [4:0]         entry_inside;
  logic [7:0]         entry_enable;
  logic [2:0]         base_slot;

  // Columns left of 0 or right of 479 are entered without a read.
  assign entry_column = preloading ? 11'(preload_index) - 11'(LEFT_COLS)
                                   : 11'(block_column) + 11'(LEAD_COLS) + 11'(ODD_SHIFT && odd_entry);

  assign column_inside = (entry_column >= 0) && (entry_column <= 11'(LAST_COLUMN));

  // A sub-block whose newest column is the one entered before reads it again, and the window
  // reloads its newest column from it. Its label then counts its latency from its own read.
  if (ODD_SHIFT) begin : odd_shifts
    assign shift_entry = odd_entry || (even_entry && (block_column == 9'd0));
    assign reload_entry = even_entry && (block_column != 9'd0) && column_inside;
  end else begin : even_shifts
    assign shift_entry = even_entry;
    assign reload_entry = odd_entry && column_inside;
  end

  assign base_slot = 3'(global_row - 4'd2);

  // Window row j holds block row R + j - 2.
  assign row_inside = {rows_left >= 9'd2, rows_left >= 9'd1, 1'b1, frame_row >= 9'd1, frame_row >= 9'd2};

  assign entry_inside = column_entry && column_inside ? row_inside : 5'd0;

  always_comb begin
    entry_enable = 8'd0;
    for (int j = 0; j < 5; j++) begin
      entry_enable[3'(base_slot + 3'(j))] = entry_enable[3'(base_slot + 3'(j))] | entry_inside[j];
    end
  end

  // POSITION UPDATE

  logic row_finish;

  assign row_finish = odd_entry && last_column && half_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_row <= 9'd0;
      rows_left <= 9'd0;
      half_row <= 1'b0;
      global_row <= 4'd0;
      preloading <= 1'b0;
      preload_index <= 2'd0;
      block_column <= 9'd0;
      odd_next <= 1'b0;
    end else if (load_frame) begin
      frame_active <= 1'b1;
      frame_row <= 9'd0;
      rows_left <= fq_set[58:50] - 9'd1;
      half_row <= 1'b0;
      preloading <= 1'b1;
      preload_index <= 2'd0;
      block_column <= 9'd0;
      odd_next <= 1'b0;
    end else if (preload_entry) begin
      preload_index <= preload_index + 2'd1;
      if (preload_index == 2'(LAST_PRELOAD)) begin
        preloading <= 1'b0;
      end
    end else if (even_entry) begin
      odd_next <= 1'b1;
    end else if (odd_entry) begin
      odd_next <= 1'b0;
      if (last_column) begin
        block_column <= 9'd0;
        preloading <= 1'b1;
        preload_index <= 2'd0;
        half_row <= !half_row;
        if (half_row) begin
          global_row <= global_row + 4'd1;
          frame_row <= frame_row + 9'd1;
          rows_left <= rows_left - 9'd1;
          if (last_frame_row) begin
            frame_active <= 1'b0;
          end
        end
      end else begin
        block_column <= block_column + 9'd1;
      end
    end
  end

  // FRAME SETTINGS

  logic set_clk;

  clock_gate u_set_gate (
    .clk       (clk),
    .enable    (load_frame),
    .scan_en   (scan_en),
    .gated_clk (set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_set <= 59'd0;
    end else begin
      cur_set <= fq_set;
    end
  end

  // READ REQUEST

  logic frame_first_row;

  assign frame_first_row = (frame_row == 9'd0) && !half_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_enable <= 8'd0;
      rd_column <= 9'd0;
      rd_base_slot <= 3'd0;
      rd_inside <= 5'd0;
      rd_col_valid <= 1'b0;
      rd_col_frame_start <= 1'b0;
      rd_sb_valid <= 1'b0;
      rd_sb_hx <= 1'b0;
      rd_sb_hy <= 1'b0;
      rd_sb_row_start <= 1'b0;
      rd_sb_frame_start <= 1'b0;
      rd_sb_frame_end <= 1'b0;
    end else begin
      rd_enable <= entry_enable;
      rd_column <= entry_column[8:0];
      rd_base_slot <= base_slot;
      rd_inside <= entry_inside;
      rd_col_valid <= column_entry;
      rd_col_frame_start <= preload_entry && frame_first_row && (preload_index == 2'd0);
      rd_sb_valid <= iss_valid;
      rd_sb_hx <= odd_entry;
      rd_sb_hy <= half_row;
      rd_sb_row_start <= even_entry && (block_column == 9'd0);
      rd_sb_frame_start <= even_entry && (block_column == 9'd0) && frame_first_row;
      rd_sb_frame_end <= row_finish && last_frame_row;
    end
  end

  // ROWS FINISHED

  // Counted one cycle after the entry, so the last read of the row has reached the SRAM
  // before the ingest may overwrite its slot.
  logic row_finish_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_finish_q <= 1'b0;
      rows_done <= 4'd0;
    end else begin
      row_finish_q <= row_finish;
      rows_done <= rows_done + 4'(row_finish_q);
    end
  end

endmodule
