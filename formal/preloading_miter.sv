// Issue controller against its copy without the preloading reset, both fed the same inputs.
module preloading_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fq_valid,
  input  logic [58:0] fq_set,
  input  logic [3:0]  rows_written,
  input  logic        p_avail,
  input  logic        u_avail,
  input  logic        lab_avail
);

  localparam int CAND_COLS = 2;  // as in occlusion

  // START IN RESET

  // The flag starts at zero and rises at the first clock edge, so the reset is held at
  // least until then. Every other register of both copies starts at an arbitrary value.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started || !rst_n);
  end

  // DESIGN AND MUTANT

  logic [90:0] design_out;
  logic [90:0] mutant_out;
  logic [8:0]  design_column;
  logic [8:0]  mutant_column;

  issue_ctrl #(
    .CAND_COLS (CAND_COLS)
  ) u_design (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .fq_valid           (fq_valid),
    .fq_set             (fq_set),
    .fq_pop             (design_out[0]),
    .rows_written       (rows_written),
    .rows_done          (design_out[4:1]),
    .p_avail            (p_avail),
    .u_avail            (u_avail),
    .lab_avail          (lab_avail),
    .iss_valid          (design_out[5]),
    .iss_pair           (design_out[6]),
    .iss_hist           (design_out[7]),
    .cur_set            (design_out[66:8]),
    .rd_enable          (design_out[74:67]),
    .rd_column          (design_column),
    .rd_base_slot       (design_out[77:75]),
    .rd_inside          (design_out[82:78]),
    .rd_col_valid       (design_out[83]),
    .rd_col_frame_start (design_out[84]),
    .rd_sb_valid        (design_out[85]),
    .rd_sb_hx           (design_out[86]),
    .rd_sb_hy           (design_out[87]),
    .rd_sb_row_start    (design_out[88]),
    .rd_sb_frame_start  (design_out[89]),
    .rd_sb_frame_end    (design_out[90])
  );

  issue_ctrl_mutant #(
    .CAND_COLS (CAND_COLS)
  ) u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .fq_valid           (fq_valid),
    .fq_set             (fq_set),
    .fq_pop             (mutant_out[0]),
    .rows_written       (rows_written),
    .rows_done          (mutant_out[4:1]),
    .p_avail            (p_avail),
    .u_avail            (u_avail),
    .lab_avail          (lab_avail),
    .iss_valid          (mutant_out[5]),
    .iss_pair           (mutant_out[6]),
    .iss_hist           (mutant_out[7]),
    .cur_set            (mutant_out[66:8]),
    .rd_enable          (mutant_out[74:67]),
    .rd_column          (mutant_column),
    .rd_base_slot       (mutant_out[77:75]),
    .rd_inside          (mutant_out[82:78]),
    .rd_col_valid       (mutant_out[83]),
    .rd_col_frame_start (mutant_out[84]),
    .rd_sb_valid        (mutant_out[85]),
    .rd_sb_hx           (mutant_out[86]),
    .rd_sb_hy           (mutant_out[87]),
    .rd_sb_row_start    (mutant_out[88]),
    .rd_sb_frame_start  (mutant_out[89]),
    .rd_sb_frame_end    (mutant_out[90])
  );

  // OUTPUTS EQUAL

  // The band buffer uses rd_column only as the address of a slot whose rd_enable bit is set.
  // The full comparison is kept for the run that shows the column differs while idle.
  always_comb begin
    assert (design_out == mutant_out);
`ifdef COLUMN_ALWAYS
    assert (design_column == mutant_column);
`else
    if (design_out[83] || design_out[74:67] != 8'd0) begin
      assert (design_column == mutant_column);
    end
`endif
  end

endmodule
