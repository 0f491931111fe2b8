// Register port with a four-phase handshake into the core clock domain.
module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [58:0] committed_set,
  output logic        commit_pending,
  input  logic        commit_take
);

  localparam logic [2:0] ADDR_CTRL = 3'd0;
  localparam logic [2:0] ADDR_PHASE = 3'd1;
  localparam logic [2:0] ADDR_GAIN = 3'd2;
  localparam logic [2:0] ADDR_THRESH = 3'd3;
  localparam logic [2:0] ADDR_FRAME = 3'd4;

  // REGISTER SIDE

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_REQUEST,
    REG_ACK,
    REG_DRAIN
  } reg_state_t;

  reg_state_t  reg_state;
  logic        req_pin;
  logic        req_hold;
  logic        ack_sync;
  logic        hold_load;
  logic        rdata_load;
  logic        hold_we;
  logic [5:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_hold;

  assign hold_load = (reg_state == REG_IDLE) && req_pin && !ack_sync;
  assign rdata_load = (reg_state == REG_REQUEST) && ack_sync && !hold_we;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_pin <= 1'b0;
      reg_state <= REG_IDLE;
      req_hold <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      req_pin <= reg_req;
      case (reg_state)
        REG_IDLE: begin
          if (hold_load) begin
            req_hold <= 1'b1;
            reg_state <= REG_REQUEST;
          end
        end
        REG_REQUEST: begin
          if (ack_sync) begin
            reg_ack <= 1'b1;
            reg_state <= REG_ACK;
          end
        end
        REG_ACK: begin
          if (!req_pin) begin
            req_hold <= 1'b0;
            reg_ack <= 1'b0;
            reg_state <= REG_DRAIN;
          end
        end
        default: begin
          if (!ack_sync) begin
            reg_state <= REG_IDLE;
          end
        end
      endcase
    end
  end

  // The holding flops have no reset and load only on a new request, so a reset of either
  // domain can never change the address or data that the core is about to use.
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk       (reg_clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we <= reg_we;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // Read data crosses as qualified data, stable since the core raised its acknowledge.
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk       (reg_clk),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_hold;
    end
  end

  // SYNCHRONIZERS

  logic req_sync;
  logic ack_core;
  logic reg_core_rst_n;                 // core reset, released on reg_clk
  logic ack_rst_n;

  sync_2ff u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_hold),
    .q     (req_sync)
  );

  // The core reset clears the acknowledge synchronizer too. Otherwise an acknowledge already in
  // its first flop would still raise reg_ack after the core reset has dropped ack_core.
  reset_sync u_ack_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_core_rst_n)
  );

  assign ack_rst_n = reg_rst_n & reg_core_rst_n;

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (ack_rst_n),
    .d     (ack_core),
    .q     (ack_sync)
  );

  // CORE SIDE

  logic access;
  logic write_access;
  logic read_access;

  assign access = req_sync && !ack_core;
  assign write_access = access && hold_we && (hold_addr[5:3] == 3'd0);
  assign read_access = access && !hold_we;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_core <= 1'b0;
    end else if (access) begin
      ack_core <= 1'b1;
    end else if (!req_sync) begin
      ack_core <= 1'b0;
    end
  end

  // STAGING REGISTERS

  logic        stage_hist_en;
  logic [8:0]  stage_phase;
  logic [7:0]  stage_gain;
  logic [31:0] stage_thresh;
  logic [8:0]  stage_rows;
  logic [4:0]  stage_write;
  logic [4:0]  stage_clk;

  for (genvar n = 0; n < 5; n++) begin : g_stage_gate
    assign stage_write[n] = write_access && (hold_addr[2:0] == 3'(n));

    clock_gate u_stage_gate (
      .clk       (core_clk),
      .enable    (stage_write[n]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[n])
    );
  end

  always_ff @(posedge stage_clk[ADDR_CTRL] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_hist_en <= 1'b0;
    end else begin
      stage_hist_en <= hold_wdata[0];
    end
  end

  always_ff @(posedge stage_clk[ADDR_PHASE] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_phase <= 9'd128;
    end else begin
      stage_phase <= hold_wdata[8:0];
    end
  end

  always_ff @(posedge stage_clk[ADDR_GAIN] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_gain <= 8'h22;
    end else begin
      stage_gain <= hold_wdata[7:0];
    end
  end

  always_ff @(posedge stage_clk[ADDR_THRESH] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_thresh <= 32'h0100_1008;
    end else begin
      stage_thresh <= hold_wdata;
    end
  end

  always_ff @(posedge stage_clk[ADDR_FRAME] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_rows <= 9'd270;
    end else begin
      stage_rows <= hold_wdata[8:0];
    end
  end

  // COMMITTED SET

  // A commit copies the staging set with the hist_en of the same write.
  logic commit;
  logic commit_clk;

  assign commit = stage_write[ADDR_CTRL] && hold_wdata[1];

  clock_gate u_commit_gate (
    .clk       (core_clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      committed_set <= {9'd270, 12'd16, 12'd16, 8'd8, 4'd2, 4'd2, 9'd128, 1'b0};
    end else begin
      committed_set <= {stage_rows, stage_thresh, stage_gain[7:4], stage_gain[3:0], stage_phase,
                        hold_wdata[0]};
    end
  end

  // A new commit keeps the flag set even when the ingest takes the previous set in that cycle.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit) begin
      commit_pending <= 1'b1;
    end else if (commit_take) begin
      commit_pending <= 1'b0;
    end
  end

  // READ HOLD

  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (hold_addr)
      6'd0: read_value = {30'd0, commit_pending, stage_hist_en};
      6'd1: read_value = {23'd0, stage_phase};
      6'd2: read_value = {24'd0, stage_gain};
      6'd3: read_value = stage_thresh;
      6'd4: read_value = {23'd0, stage_rows};
      default: read_value = 32'd0;
    endcase
  end

  clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (read_access),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= read_value;
  end

endmodule
