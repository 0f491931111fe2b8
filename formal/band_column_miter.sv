// Two band buffers whose read columns agree only while a read is requested.
module band_column_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        wr_west_valid,
  input  logic [2:0]  wr_west_slot,
  input  logic [8:0]  wr_west_address,
  input  logic [63:0] wr_west_data,
  input  logic        wr_east_valid,
  input  logic [2:0]  wr_east_slot,
  input  logic [8:0]  wr_east_address,
  input  logic [63:0] wr_east_data,
  input  logic [7:0]  rd_enable,
  input  logic [8:0]  design_column,
  input  logic [8:0]  mutant_column,
  input  logic [2:0]  rd_base_slot,
  input  logic [4:0]  rd_inside,
  input  logic [7:0]  rd_tag
);

  // START IN RESET

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started || !rst_n);
  end

  // READ COLUMN

  // This is what the issue controller proof guarantees about its two copies.
`ifndef COLUMN_FREE
  always_comb begin
    if (rd_enable != 8'd0) begin
      assume (design_column == mutant_column);
    end
  end
`endif

  // DESIGN AND MUTANT

  logic [335:0] design_out;
  logic [335:0] mutant_out;

  band_buffer u_design (
    .clk                (clk),
    .rst_n              (rst_n),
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
    .rd_column          (design_column),
    .rd_base_slot       (rd_base_slot),
    .rd_inside          (rd_inside),
    .rd_col_valid       (rd_tag[7]),
    .rd_col_frame_start (rd_tag[6]),
    .rd_sb_valid        (rd_tag[5]),
    .rd_sb_hx           (rd_tag[4]),
    .rd_sb_hy           (rd_tag[3]),
    .rd_sb_row_start    (rd_tag[2]),
    .rd_sb_frame_start  (rd_tag[1]),
    .rd_sb_frame_end    (rd_tag[0]),
    .col_valid          (design_out[0]),
    .col_frame_start    (design_out[1]),
    .col_vec            (design_out[321:2]),
    .col_inside         (design_out[326:322]),
    .sb_valid           (design_out[327]),
    .sb_hx              (design_out[328]),
    .sb_hy              (design_out[329]),
    .sb_row_start       (design_out[330]),
    .sb_frame_start     (design_out[331]),
    .sb_frame_end       (design_out[332])
  );

  band_buffer u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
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
    .rd_column          (mutant_column),
    .rd_base_slot       (rd_base_slot),
    .rd_inside          (rd_inside),
    .rd_col_valid       (rd_tag[7]),
    .rd_col_frame_start (rd_tag[6]),
    .rd_sb_valid        (rd_tag[5]),
    .rd_sb_hx           (rd_tag[4]),
    .rd_sb_hy           (rd_tag[3]),
    .rd_sb_row_start    (rd_tag[2]),
    .rd_sb_frame_start  (rd_tag[1]),
    .rd_sb_frame_end    (rd_tag[0]),
    .col_valid          (mutant_out[0]),
    .col_frame_start    (mutant_out[1]),
    .col_vec            (mutant_out[321:2]),
    .col_inside         (mutant_out[326:322]),
    .sb_valid           (mutant_out[327]),
    .sb_hx              (mutant_out[328]),
    .sb_hy              (mutant_out[329]),
    .sb_row_start       (mutant_out[330]),
    .sb_frame_start     (mutant_out[331]),
    .sb_frame_end       (mutant_out[332])
  );

  assign design_out[335:333] = '0;
  assign mutant_out[335:333] = '0;

  // SAME POWER-UP STATE

  // The flops and latches that the reset leaves alone start equal in both copies, as
  // they are one design in one state before the mutant makes any difference.
  always_comb begin
    if (!started) begin
      assume (u_design.col_vec == u_mutant.col_vec);
      assume (u_design.u_vec_gate.u_cell.open_q == u_mutant.u_vec_gate.u_cell.open_q);
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_start
    always_comb begin
      if (!started) begin
        assume (u_design.g_capture[n].capture_q == u_mutant.g_capture[n].capture_q);
        assume (u_design.g_capture[n].u_capture_gate.u_cell.open_q
                == u_mutant.g_capture[n].u_capture_gate.u_cell.open_q);
      end
    end
  end

  // MACRO PINS

  // A macro is deterministic in the accesses it is enabled for, so its read data may be
  // taken as equal in both copies once those accesses are shown equal below.
`define MACRO_PINS(slot) \
  always_comb begin \
    assume (u_design.slot.read_data == u_mutant.slot.read_data); \
    assert (u_design.slot.memory_enable == u_mutant.slot.memory_enable); \
    assert (u_design.slot.write_enable == u_mutant.slot.write_enable); \
    assert (u_design.slot.read_enable == u_mutant.slot.read_enable); \
    if (u_design.slot.memory_enable) begin \
      assert (u_design.slot.address == u_mutant.slot.address); \
    end \
    if (u_design.slot.write_enable) begin \
      assert (u_design.slot.write_data == u_mutant.slot.write_data); \
    end \
  end

  `MACRO_PINS(u_band_0)
  `MACRO_PINS(u_band_1)
  `MACRO_PINS(u_band_2)
  `MACRO_PINS(u_band_3)
  `MACRO_PINS(u_band_4)
  `MACRO_PINS(u_band_5)
  `MACRO_PINS(u_band_6)
  `MACRO_PINS(u_band_7)

  // OUTPUTS EQUAL

  always_comb begin
    assert (design_out == mutant_out);
  end

endmodule
