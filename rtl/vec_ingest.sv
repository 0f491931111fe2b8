// Vector ingest, frame settings copy and band write bus.
module vec_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        vec_valid,
  input  logic        vec_sof,
  input  logic [63:0] vec_data,
  output logic        vec_ready,

  input  logic [58:0] committed_set,
  input  logic        commit_pending,
  output logic        commit_take,

  output logic        fq_push,
  output logic [58:0] fq_push_set,
  input  logic        fq_full,

  input  logic [3:0]  rows_done,
  output logic [3:0]  rows_written,

  output logic        wr_west_valid,
  output logic [2:0]  wr_west_slot,
  output logic [8:0]  wr_west_address,
  output logic [63:0] wr_west_data,
  output logic        wr_east_valid,
  output logic [2:0]  wr_east_slot,
  output logic [8:0]  wr_east_address,
  output logic [63:0] wr_east_data
);

  localparam logic [58:0] RESET_SET = {9'd270, 12'd16, 12'd16, 8'd8, 4'd2, 4'd2, 9'd128, 1'b0};
  localparam int LAST_COLUMN = 479;
  localparam int MAX_ROWS = 270;

  // SKID BUFFER

  logic        buffer_sof [2];
  logic [63:0] buffer_data [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        push;
  logic        pop;
  logic        head_valid;
  logic        head_sof;
  logic [63:0] head_data;

  assign push = vec_valid && vec_ready;
  assign buffer_count_next = buffer_count + 2'(push) - 2'(pop);
  assign head_valid = (buffer_count != 2'd0);
  assign head_sof = buffer_sof[read_pointer];
  assign head_data = buffer_data[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      buffer_count <= 2'd0;
      vec_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      buffer_count <= buffer_count_next;
      vec_ready <= (buffer_count_next != 2'd2);
    end
  end

  // The free entry samples the pins in every cycle that vec_ready is high, so the gate
  // enable never depends on an input pin.
  for (genvar n = 0; n < 2; n++) begin : g_buffer
    logic buffer_clk;

    clock_gate u_buffer_gate (
      .clk       (clk),
      .enable    (vec_ready && (write_pointer == 1'(n))),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    logic        sof_q;
    logic [63:0] data_q;

    always_ff @(posedge buffer_clk) begin
      sof_q <= vec_sof;
      data_q <= vec_data;
    end

    assign buffer_sof[n] = sof_q;
    assign buffer_data[n] = data_q;
  end

  // FRAME TRACKING

  logic       in_frame;
  logic       first_frame;                     // no frame started since reset
  logic [8:0] column;
  logic [8:0] frame_row;
  logic [8:0] frame_rows;
  logic [3:0] ingest_row;                      // running block row, modulo 16
  logic       slot_free;
  logic       start_frame;
  logic       data_beat;
  logic       write;

  // Row W may overwrite its slot only after the issue point has finished row W-6. The ingest
  // then stays at most seven rows ahead of issue, so counts modulo 16 compare safely.
  assign slot_free = (4'(ingest_row - rows_done) <= 4'd5);

  assign start_frame = head_valid && !in_frame && head_sof && !fq_full && slot_free;
  assign data_beat = head_valid && in_frame && slot_free;
  assign pop = start_frame || data_beat || (head_valid && !in_frame && !head_sof);
  assign write = start_frame || data_beat;
  assign rows_written = ingest_row;

  // FRAME SETTINGS COPY

  logic [58:0] frame_copy;
  logic [58:0] start_set;
  logic [8:0]  start_rows;
  logic        copy_clk;

  assign commit_take = start_frame && commit_pending;
  assign start_set = commit_pending ? committed_set : frame_copy;
  assign start_rows = (start_set[58:50] == 9'd0 || start_set[58:50] > 9'(MAX_ROWS)) ? 9'(MAX_ROWS)
                                                                                 : start_set[58:50];

  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (commit_take),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_copy <= RESET_SET;
    end else begin
      frame_copy <= committed_set;
    end
  end

  // The first frame after reset never uses history.
  assign fq_push = start_frame;
  assign fq_push_set = {start_rows, start_set[49:1], start_set[0] && !first_frame};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      first_frame <= 1'b1;
      column <= 9'd0;
      frame_row <= 9'd0;
      frame_rows <= 9'd0;
      ingest_row <= 4'd0;
    end else if (start_frame) begin
      in_frame <= 1'b1;
      first_frame <= 1'b0;
      column <= 9'd1;
      frame_row <= 9'd0;
      frame_rows <= start_rows;
    end else if (data_beat) begin
      if (column == 9'(LAST_COLUMN)) begin
        column <= 9'd0;
        ingest_row <= ingest_row + 4'd1;
        if (frame_row == frame_rows - 9'd1) begin
          in_frame <= 1'b0;
          frame_row <= 9'd0;
        end else begin
          frame_row <= frame_row + 9'd1;
        end
      end else begin
        column <= column + 9'd1;
      end
    end
  end

  // WRITE BUS

  // One register stage for each half of the ring, so each bus drives only its own four macros.
  logic write_west;
  logic write_east;
  logic west_clk;
  logic east_clk;

  assign write_west = write && !ingest_row[1];
  assign write_east = write && ingest_row[1];

  clock_gate u_west_gate (
    .clk       (clk),
    .enable    (write_west),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  clock_gate u_east_gate (
    .clk       (clk),
    .enable    (write_east),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge west_clk) begin
    wr_west_slot <= ingest_row[2:0];
    wr_west_address <= column;
    wr_west_data <= head_data;
  end

  always_ff @(posedge east_clk) begin
    wr_east_slot <= ingest_row[2:0];
    wr_east_address <= column;
    wr_east_data <= head_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_west_valid <= 1'b0;
      wr_east_valid <= 1'b0;
    end else begin
      wr_west_valid <= write_west;
      wr_east_valid <= write_east;
    end
  end

endmodule
