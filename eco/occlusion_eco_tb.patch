--- a/tb/occlusion_tb.sv
+++ b/tb/occlusion_tb.sv
@@ -152,13 +152,15 @@
 
   // CASE FILES
 
-  logic [31:0] case_config [0:5*MAX_FRAMES];
+  logic [31:0] case_config [0:6*MAX_FRAMES];
   logic [63:0] case_vectors [0:MAX_BEATS-1];
   logic [39:0] case_labels [0:MAX_LABELS-1];
   logic [31:0] case_history [0:MAX_WORDS-1];
   logic [31:0] history_store [0:MAX_WORDS-1];
 
   string case_name = "workload";
+  string case_folder = "tests/cases/";
+  int    case_stride = 5;             // register values per frame
   int    frame_count = 0;
   int    frame_rows [MAX_FRAMES];
   bit    frame_hist_en [MAX_FRAMES];
@@ -169,15 +171,25 @@
   int    lab_total = 0;
   int    word_total = 0;
 
-  task automatic load_case(input string name);
+  // Settings of frame f by register address. A base case holds CTRL to FRAME,
+  // an ECO case CONF_THR after them.
+  function automatic logic [31:0] case_register(input int f, input int address);
+    if (address == 6)
+      return case_stride == 6 ? case_config[6*f + 6] : 32'h0;
+    return case_config[case_stride*f + address + 1];
+  endfunction
+
+  task automatic load_case(input string name, input bit eco = 1'b0);
     int rows;
     case_name = name;
-    for (int i = 0; i <= 5 * MAX_FRAMES; i++)
+    case_folder = eco ? "tests/cases_eco/" : "tests/cases/";
+    case_stride = eco ? 6 : 5;
+    for (int i = 0; i <= 6 * MAX_FRAMES; i++)
       case_config[i] = '0;
     // class 3 is never produced, so an all-ones label marks a word the file did not fill
     for (int i = 0; i < MAX_LABELS; i++)
       case_labels[i] = '1;
-    $readmemh({"tests/cases/", name, ".cfg"}, case_config);
+    $readmemh({case_folder, name, ".cfg"}, case_config);
     frame_count = int'(case_config[0]);
     if (frame_count < 1 || frame_count > MAX_FRAMES) begin
       fault($sformatf("case %s: %0d frames", name, frame_count));
@@ -189,11 +201,11 @@
     lab_base[0] = 0;
     word_base[0] = 0;
     for (int f = 0; f < frame_count; f++) begin
-      rows = int'(case_config[5*f + 5] & 32'h1FF);
+      rows = int'(case_register(f, 4) & 32'h1FF);
       if (rows == 0 || rows > 270)
         rows = 270;
       frame_rows[f] = rows;
-      frame_hist_en[f] = case_config[5*f + 1][0];
+      frame_hist_en[f] = bit'(case_register(f, 0) & 32'h1);
       vec_base[f+1] = vec_base[f] + rows * BEATS_PER_ROW;
       lab_base[f+1] = lab_base[f] + rows * LABELS_PER_ROW;
       word_base[f+1] = word_base[f] + rows * WORDS_PER_ROW;
@@ -207,9 +219,9 @@
       return;
     end
 
-    $readmemh({"tests/cases/", name, ".vec"}, case_vectors);
-    $readmemh({"tests/cases/", name, ".lab"}, case_labels);
-    $readmemh({"tests/cases/", name, ".hist"}, case_history);
+    $readmemh({case_folder, name, ".vec"}, case_vectors);
+    $readmemh({case_folder, name, ".lab"}, case_labels);
+    $readmemh({case_folder, name, ".hist"}, case_history);
     if (case_labels[lab_total-1][1:0] == 2'd3 || case_labels[lab_total][1:0] != 2'd3) begin
       fault($sformatf("case %s: label file does not hold exactly %0d labels", name, lab_total));
       finish_run();
@@ -582,9 +594,14 @@
 
   // REGISTER MODEL
 
-  logic [31:0] reg_expect [5];
-  logic [31:0] reg_other [5];
-  bit          reg_other_ok [5];
+  logic [31:0] reg_expect [7];
+  logic [31:0] reg_other [7];
+  bit          reg_other_ok [7];
+
+  // CONF_THR at address 6, address 5 is not used
+  function automatic bit mapped(input int address);
+    return address < 5 || address == 6;
+  endfunction
 
   function automatic logic [31:0] register_mask(input int address);
     case (address)
@@ -593,6 +610,7 @@
       2: return 32'h0000_00FF;
       3: return 32'hFFFF_FFFF;
       4: return 32'h0000_01FF;
+      6: return 32'h0000_003F;
       default: return 32'h0;
     endcase
   endfunction
@@ -608,7 +626,7 @@
   endfunction
 
   function automatic void registers_to_reset();
-    for (int a = 0; a < 5; a++) begin
+    for (int a = 0; a < 7; a++) begin
       reg_expect[a] = register_reset(a);
       reg_other_ok[a] = 1'b0;
     end
@@ -618,7 +636,7 @@
   // A write that met a reset was done with the written value or not at all,
   // so either value is accepted until a read settles it.
   function automatic void note_write(input logic [5:0] address, input logic [31:0] data, input bit clean);
-    if (address < 5) begin
+    if (mapped(address)) begin
       if (clean) begin
         reg_expect[address] = data & register_mask(address);
         reg_other_ok[address] = 1'b0;
@@ -637,7 +655,7 @@
     logic [31:0] field;
     logic [31:0] spare;
     bit          known;
-    if (address >= 5) begin
+    if (!mapped(address)) begin
       if (value != 32'h0)
         fault($sformatf("register %0d read %08h, expected 0", address, value));
       return;
@@ -755,9 +773,9 @@
     bit prior_other_ok;
     bit done;
     bit met;
-    prior = address < 5 ? reg_expect[address] : '0;
-    prior_other = address < 5 ? reg_other[address] : '0;
-    prior_other_ok = address < 5 ? reg_other_ok[address] : 1'b0;
+    prior = mapped(address) ? reg_expect[address] : '0;
+    prior_other = mapped(address) ? reg_other[address] : '0;
+    prior_other_ok = mapped(address) ? reg_other_ok[address] : 1'b0;
     reg_access(1'b0, address, '0, value, done, met);
     if (done) begin
       check_read(address, value, !met, prior, prior_other, prior_other_ok);
@@ -883,12 +901,13 @@
   // FRAME SEQUENCE
 
   task automatic write_settings(input int f, input bit with_ctrl);
-    write_register(6'd1, case_config[5*f + 2]);
-    write_register(6'd2, case_config[5*f + 3]);
-    write_register(6'd3, case_config[5*f + 4]);
-    write_register(6'd4, case_config[5*f + 5]);
+    write_register(6'd1, case_register(f, 1));
+    write_register(6'd2, case_register(f, 2));
+    write_register(6'd3, case_register(f, 3));
+    write_register(6'd4, case_register(f, 4));
+    write_register(6'd6, case_register(f, 6));
     if (with_ctrl)
-      write_register(6'd0, case_config[5*f + 1] & 32'h1);
+      write_register(6'd0, case_register(f, 0) & 32'h1);
   endtask
 
   // Commits frame f. The vector source holds the frame's first beat until
@@ -898,7 +917,7 @@
     if (!abort) begin
       if (!staged)
         write_settings(f, 1'b0);
-      write_register(6'd0, (case_config[5*f + 1] & 32'h1) | 32'h2);
+      write_register(6'd0, (case_register(f, 0) & 32'h1) | 32'h2);
       read_register(6'd0);
       if (!abort) begin
         if (f == 0)
@@ -981,11 +1000,11 @@
 
   // The next case starts from a core reset. It is loaded while the reset is
   // asserted, so every driver and scoreboard starts the new epoch on it.
-  task automatic next_case(input string name);
+  task automatic next_case(input string name, input bit eco = 1'b0);
     reg_acquire();
     off_edge(core_period);
     assert_core_reset();
-    load_case(name);
+    load_case(name, eco);
     check_core_outputs_low();
     #(RESET_NS - 0.1);
     core_rst_n = 1'b1;
@@ -1057,7 +1076,9 @@
     $display("%s reset sweep over %0d cycles of a %0d-cycle handshake", name, cycles, handshake_cycles);
     for (int write = 0; write < 2; write++) begin
       for (int d = 0; d < cycles; d++) begin
-        address = 6'(1 + test_random(4));
+        address = 6'(1 + test_random(5));
+        if (address == 6'd5)
+          address = 6'd6;
         value = 32'(test_random(32'h7FFF_FFFF)) & register_mask(address);
         fork
           begin
@@ -1179,6 +1200,25 @@
     reg_release();
   endtask
 
+  // CONF_THR ACROSS A RESET
+
+  // A staged CONF_THR is kept by a register port reset and cleared by a core
+  // reset. kind: 0 core, 1 reg, 2 both.
+  task automatic conf_thr_across_reset(input int kind);
+    reg_acquire();
+    write_register(6'd6, 32'(1 + test_random(63)));
+    read_register(6'd6);
+    off_edge(core_period);
+    if (kind == 0)
+      core_reset_pulse();
+    else if (kind == 1)
+      reg_reset_pulse();
+    else
+      both_reset_pulse();
+    read_register(6'd6);
+    reg_release();
+  endtask
+
   // REGISTER MAP WALK
 
   task automatic register_walk();
@@ -1189,6 +1229,14 @@
       write_register(6'(a), 32'hFFFF_FFFD);
     write_register(6'd63, 32'hFFFF_FFFF);
     read_all_registers();
+
+    // CONF_THR with one high address bit set
+    write_register(6'd14, 32'h0000_0015);
+    write_register(6'd22, 32'h0000_0015);
+    write_register(6'd38, 32'h0000_0015);
+    read_register(6'd38);
+    read_register(6'd6);
+
     for (int a = 0; a < 8; a++) begin
       value = next_random(32'(a + 17 * seed)) & ~32'h2;
       write_register(6'(a), value);
@@ -1254,6 +1302,14 @@
         run_case(1'b0);
         idle_check(2000);
       end
+      if (test_name == "directed") begin
+        next_case("hold", 1'b1);
+        run_case(1'b0);
+        idle_check(2000);
+        next_case("tall", 1'b1);
+        run_case(1'b0);
+        idle_check(2000);
+      end
       if (test_name == "workload") begin
         $display("FIGURE row_cycles %0d", row_cycles);
         if (row_cycles > SLOT_CYCLES)
@@ -1272,12 +1328,20 @@
       junk_max = 7;
       run_case(1'b0);
       idle_check(3000);
+      next_case("hold", 1'b1);
+      run_case(1'b0);
+      idle_check(3000);
 
     end else if (test_name == "regs") begin
       register_walk();
       run_case(1'b1);
       idle_check(2000);
 
+      // each frame's CONF_THR is written while the frame before it runs
+      next_case("hold", 1'b1);
+      run_case(1'b1);
+      idle_check(2000);
+
     end else if (test_name == "reset_core") begin
       reset_sweep(0);
       request_during_core_reset();
@@ -1295,6 +1359,16 @@
       run_case(1'b0);
       idle_check(2000);
 
+      next_case("hold", 1'b1);
+      fork
+        run_case(1'b0);
+        reset_in_traffic(0, 0, 1'b1);
+      join
+      start_over("core reset near a row end");
+      run_case(1'b0);
+      idle_check(2000);
+      conf_thr_across_reset(0);
+
     end else if (test_name == "reset_reg") begin
       in_gap_pct = 20;
       fork
@@ -1306,6 +1380,17 @@
       join
       idle_check(2000);
 
+      next_case("hold", 1'b1);
+      fork
+        run_case(1'b0);
+        begin
+          repeat (3000) @(posedge core_clk);
+          reset_sweep(1);
+        end
+      join
+      idle_check(2000);
+      conf_thr_across_reset(1);
+
     end else if (test_name == "reset_both") begin
       reset_sweep(2);
       abort = 1'b0;
@@ -1317,6 +1402,16 @@
       run_case(1'b0);
       idle_check(2000);
 
+      next_case("hold", 1'b1);
+      fork
+        run_case(1'b0);
+        reset_in_traffic(1, 1, 1'b0);
+      join
+      start_over("core and reg reset in a frame");
+      run_case(1'b0);
+      idle_check(2000);
+      conf_thr_across_reset(2);
+
     end else if (test_name == "history") begin
       client_keeps_sending = 1'b1;
       in_gap_pct = 30;
