--- a/rtl/boundary_tracker.sv
+++ b/rtl/boundary_tracker.sv
@@ -19,7 +19,7 @@
   input  logic [5:0]  rk_fg_conf,
   input  logic [5:0]  rk_bg_conf,
   input  logic [15:0] rk_growth,
-  input  logic [58:0] cur_set,
+  input  logic [64:0] cur_set,
   /* verilator lint_on UNUSEDSIGNAL */
 
   input  logic        iss_valid,
@@ -30,7 +30,7 @@
 
   input  logic        hw_valid,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [58:0] hw_set,
+  input  logic [64:0] hw_set,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic        hw_take,
 
@@ -278,6 +278,7 @@
   logic               hist_use_copy;
   logic [3:0]         k_frame_copy;
   logic [3:0]         k_row_copy;
+  logic [5:0]         conf_thr_copy;
   logic               hist_use_now;
   logic [3:0]         k_frame_now;
   logic [3:0]         k_row_now;
@@ -313,10 +314,12 @@
       hist_use_copy <= 1'b0;
       k_frame_copy <= 4'd0;
       k_row_copy <= 4'd0;
+      conf_thr_copy <= 6'd0;
     end else if (rk_valid && rk_frame_start) begin
       hist_use_copy <= near_set[0];
       k_frame_copy <= near_set[13:10];
       k_row_copy <= near_set[17:14];
+      conf_thr_copy <= cur_set[64:59];
     end
   end
 
@@ -332,6 +335,24 @@
     .result (e_next)
   );
 
+  // CONFIDENCE HOLD
+
+  // The hold is registered here, so the loop sees it only on its load enable. A row start
+  // never holds, and a frame starts with a row, so the threshold's copy is current whenever
+  // it counts.
+  logic fg_present;
+  logic fg_doubtful;
+  logic bg_doubtful;
+  logic hold_next;
+
+  // A missing vector reads confidence 0, so each confidence counts only with its vector.
+  // The foreground index stands in for rk_has_fg, whose flops the base synthesis removed,
+  // so the array gains no cells.
+  assign fg_present = (rk_fg_index != 6'd63);
+  assign fg_doubtful = fg_present && (rk_fg_conf < conf_thr_copy);
+  assign bg_doubtful = rk_has_bg && (rk_bg_conf < conf_thr_copy);
+  assign hold_next = !rk_row_start && (fg_doubtful || bg_doubtful);
+
   logic               e_valid;
   logic signed [15:0] e_value;
   logic [3:0]         e_k_row;
@@ -343,6 +364,7 @@
   logic [5:0]         e_bg_index;
   logic [5:0]         e_fg_conf;
   logic [5:0]         e_bg_conf;
+  logic               e_hold;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -352,7 +374,7 @@
     end
   end
 
-  // Both confidences travel with e so that a hold of the loop can be added beside it.
+  // e, the hold and the label fields
   always_ff @(posedge clk) begin
     if (rk_valid) begin
       e_value <= e_next;
@@ -365,14 +387,21 @@
       e_bg_index <= rk_bg_index;
       e_fg_conf <= rk_fg_conf;
       e_bg_conf <= rk_bg_conf;
+      e_hold <= hold_next;
     end
   end
 
   // ROW LOOP, CYCLE 9
 
+  // Only the loop register sees the hold. A held sub-block still gives its label and its
+  // history word, which follow e_valid alone.
+  logic loop_load;
+
+  assign loop_load = e_valid && !e_hold;
+
   tracker_loop u_loop (
     .clk       (clk),
-    .valid     (e_valid),
+    .valid     (loop_load),
     .row_start (e_row_start),
     .k_row     (e_k_row),
     .e         (e_value),
--- a/rtl/frame_queue.sv
+++ b/rtl/frame_queue.sv
@@ -5,15 +5,15 @@
   input  logic        scan_en,
 
   input  logic        push,
-  input  logic [58:0] push_set,
+  input  logic [64:0] push_set,
   output logic        full,
 
   output logic        issue_valid,
-  output logic [58:0] issue_set,
+  output logic [64:0] issue_set,
   input  logic        issue_pop,
 
   output logic        hw_valid,
-  output logic [58:0] hw_set,
+  output logic [64:0] hw_set,
   input  logic        hw_take
 );
 
@@ -22,6 +22,7 @@
   logic [1:0]  issue_pointer;
   logic [1:0]  hw_pointer;
   logic [58:0] entry [2];
+  logic [5:0]  entry_conf_thr [2];
   logic [1:0]  issue_count;
   logic [1:0]  hw_count;
 
@@ -30,9 +31,9 @@
 
   assign full = (issue_count == 2'd2) || (hw_count == 2'd2);
   assign issue_valid = (issue_count != 2'd0);
-  assign issue_set = entry[issue_pointer[0]];
+  assign issue_set = {entry_conf_thr[issue_pointer[0]], entry[issue_pointer[0]]};
   assign hw_valid = (hw_count != 2'd0);
-  assign hw_set = entry[hw_pointer[0]];
+  assign hw_set = {entry_conf_thr[hw_pointer[0]], entry[hw_pointer[0]]};
 
   // POINTERS
 
@@ -66,13 +67,17 @@
       .gated_clk (entry_clk)
     );
 
+    // CONF_THR has its own flops beside the entry, so the base flops keep their names.
     logic [58:0] set_q;
+    logic [5:0]  conf_thr_q;
 
     always_ff @(posedge entry_clk) begin
-      set_q <= push_set;
+      set_q <= push_set[58:0];
+      conf_thr_q <= push_set[64:59];
     end
 
     assign entry[n] = set_q;
+    assign entry_conf_thr[n] = conf_thr_q;
   end
 
 endmodule
--- a/rtl/issue_ctrl.sv
+++ b/rtl/issue_ctrl.sv
@@ -7,7 +7,7 @@
   input  logic        scan_en,
 
   input  logic        fq_valid,
-  input  logic [58:0] fq_set,
+  input  logic [64:0] fq_set,
   output logic        fq_pop,
 
   input  logic [3:0]  rows_written,
@@ -19,7 +19,7 @@
   output logic        iss_valid,
   output logic        iss_pair,
   output logic        iss_hist,
-  output logic [58:0] cur_set,
+  output logic [64:0] cur_set,
 
   output logic [7:0]  rd_enable,
   output logic [8:0]  rd_column,
@@ -203,7 +203,7 @@
 
   always_ff @(posedge set_clk or negedge rst_n) begin
     if (!rst_n) begin
-      cur_set <= 59'd0;
+      cur_set <= 65'd0;
     end else begin
       cur_set <= fq_set;
     end
--- a/rtl/occlusion.sv
+++ b/rtl/occlusion.sv
@@ -66,7 +66,7 @@
 
   // REGISTER PORT
 
-  logic [58:0] committed_set;
+  logic [64:0] committed_set;
   logic        commit_pending;
   logic        commit_take;
 
@@ -91,7 +91,7 @@
   // VECTOR INGEST
 
   logic        fq_push;
-  logic [58:0] fq_push_set;
+  logic [64:0] fq_push_set;
   logic        fq_full;
   logic [3:0]  rows_written;
   logic [3:0]  rows_done;
@@ -133,10 +133,10 @@
   // FRAME SETTINGS QUEUE
 
   logic        fq_valid;
-  logic [58:0] fq_set;
+  logic [64:0] fq_set;
   logic        fq_pop;
   logic        hw_valid;
-  logic [58:0] hw_set;
+  logic [64:0] hw_set;
   logic        hw_take;
 
   frame_queue u_frame_queue (
@@ -162,7 +162,7 @@
   logic        iss_valid;
   logic        iss_pair;
   logic        iss_hist;
-  logic [58:0] cur_set;
+  logic [64:0] cur_set;
   logic [7:0]  rd_enable;
   logic [8:0]  rd_column;
   logic [2:0]  rd_base_slot;
@@ -290,7 +290,7 @@
     .sb_row_start    (sb_row_start),
     .sb_frame_start  (sb_frame_start),
     .sb_frame_end    (sb_frame_end),
-    .cur_set         (cur_set),
+    .cur_set         (cur_set[58:0]),
     .win_valid       (win_valid),
     .win_hx          (win_hx),
     .win_hy          (win_hy),
@@ -327,7 +327,7 @@
   ) u_proj_rank (
     .clk             (core_clk),
     .rst_n           (core_reset_n),
-    .cur_set         (cur_set),
+    .cur_set         (cur_set[58:0]),
     .win_valid       (win_valid),
     .win_hx          (win_hx),
     .win_hy          (win_hy),
@@ -418,7 +418,7 @@
     .clk            (core_clk),
     .rst_n          (core_reset_n),
     .scan_en        (scan_en),
-    .cur_set        (cur_set),
+    .cur_set        (cur_set[58:0]),
     .iss_valid      (iss_valid),
     .lab_avail      (lab_avail),
     .tk_valid       (tk_valid),
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -14,7 +14,7 @@
   output logic        reg_ack,
   output logic [31:0] reg_rdata,
 
-  output logic [58:0] committed_set,
+  output logic [64:0] committed_set,
   output logic        commit_pending,
   input  logic        commit_take
 );
@@ -24,6 +24,7 @@
   localparam logic [2:0] ADDR_GAIN = 3'd2;
   localparam logic [2:0] ADDR_THRESH = 3'd3;
   localparam logic [2:0] ADDR_FRAME = 3'd4;
+  localparam logic [2:0] ADDR_CONF_THR = 3'd6;
 
   // REGISTER SIDE
 
@@ -179,6 +180,7 @@
   logic [7:0]  stage_gain;
   logic [31:0] stage_thresh;
   logic [8:0]  stage_rows;
+  logic [5:0]  stage_conf_thr;
   logic [4:0]  stage_write;
   logic [4:0]  stage_clk;
 
@@ -233,6 +235,20 @@
     end
   end
 
+  // CONF_THR has no clock gate. Its flops sit on the ungated core clock and load through an
+  // enable, because the clock tree of the revision keeps the base's nets.
+  logic conf_thr_write;
+
+  assign conf_thr_write = write_access && (hold_addr[2:0] == ADDR_CONF_THR);
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      stage_conf_thr <= 6'd0;
+    end else if (conf_thr_write) begin
+      stage_conf_thr <= hold_wdata[5:0];
+    end
+  end
+
   // COMMITTED SET
 
   // A commit copies the staging set with the hist_en of the same write.
@@ -250,10 +266,10 @@
 
   always_ff @(posedge commit_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      committed_set <= {9'd270, 12'd16, 12'd16, 8'd8, 4'd2, 4'd2, 9'd128, 1'b0};
+      committed_set <= {6'd0, 9'd270, 12'd16, 12'd16, 8'd8, 4'd2, 4'd2, 9'd128, 1'b0};
     end else begin
-      committed_set <= {stage_rows, stage_thresh, stage_gain[7:4], stage_gain[3:0], stage_phase,
-                        hold_wdata[0]};
+      committed_set <= {stage_conf_thr, stage_rows, stage_thresh, stage_gain[7:4], stage_gain[3:0],
+                        stage_phase, hold_wdata[0]};
     end
   end
 
@@ -280,6 +296,7 @@
       6'd2: read_value = {24'd0, stage_gain};
       6'd3: read_value = stage_thresh;
       6'd4: read_value = {23'd0, stage_rows};
+      6'd6: read_value = {26'd0, stage_conf_thr};
       default: read_value = 32'd0;
     endcase
   end
--- a/rtl/vec_ingest.sv
+++ b/rtl/vec_ingest.sv
@@ -9,12 +9,12 @@
   input  logic [63:0] vec_data,
   output logic        vec_ready,
 
-  input  logic [58:0] committed_set,
+  input  logic [64:0] committed_set,
   input  logic        commit_pending,
   output logic        commit_take,
 
   output logic        fq_push,
-  output logic [58:0] fq_push_set,
+  output logic [64:0] fq_push_set,
   input  logic        fq_full,
 
   input  logic [3:0]  rows_done,
@@ -30,7 +30,7 @@
   output logic [63:0] wr_east_data
 );
 
-  localparam logic [58:0] RESET_SET = {9'd270, 12'd16, 12'd16, 8'd8, 4'd2, 4'd2, 9'd128, 1'b0};
+  localparam logic [64:0] RESET_SET = {6'd0, 9'd270, 12'd16, 12'd16, 8'd8, 4'd2, 4'd2, 9'd128, 1'b0};
   localparam int LAST_COLUMN = 479;
   localparam int MAX_ROWS = 270;
 
@@ -117,8 +117,8 @@
 
   // FRAME SETTINGS COPY
 
-  logic [58:0] frame_copy;
-  logic [58:0] start_set;
+  logic [64:0] frame_copy;
+  logic [64:0] start_set;
   logic [8:0]  start_rows;
   logic        copy_clk;
 
@@ -144,7 +144,7 @@
 
   // The first frame after reset never uses history.
   assign fq_push = start_frame;
-  assign fq_push_set = {start_rows, start_set[49:1], start_set[0] && !first_frame};
+  assign fq_push_set = {start_set[64:59], start_rows, start_set[49:1], start_set[0] && !first_frame};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
