--- a/tb/gftt_tb.sv
+++ b/tb/gftt_tb.sv
@@ -10,6 +10,10 @@
   localparam int FLAG_CONTINUE_CUT = 8;
   localparam int FLAG_RESET_OUTPUT = 16;
   localparam int FLAG_HOLD = 32;
+  localparam int FLAG_COMMIT_SOF = 64;
+  localparam int FLAG_RING_RESET = 128;
+  localparam int FLAG_REFUSE = 256;
+  localparam int FLAG_KEEP_MARGIN = 512;
 
   localparam int ERROR_EARLY_EOF = 1;
   localparam int ERROR_LATE_EOF = 2;
@@ -24,6 +28,7 @@
   localparam logic [2:0] NODE = 3'd1;
   localparam int REG_COMMIT = 9;
   localparam int REG_STATUS = 10;
+  localparam int REG_MARGIN = 11;
 
   // clocks and resets
   real core_period = 1.176;
@@ -99,6 +104,7 @@
   bit    random_sink = 1'b0;
   bit    check_status = 1'b0;
   bit    measure = 1'b0;
+  bit    margin_run = 1'b0;
 
   initial begin
     if (!$value$plusargs("period_ns=%f", core_period)) begin
@@ -136,6 +142,8 @@
   int record_base [MAX_RECORDS];
   int record_sets [MAX_RECORDS];
   int record_expected [MAX_RECORDS];
+  int record_words [MAX_RECORDS];
+  bit record_other [MAX_RECORDS];
 
   function automatic logic [63:0] field(input int record, input int index);
     return script[record_base[record] + index];
@@ -157,14 +165,27 @@
     return field(record, 10)[55:0];
   endfunction
 
+  function automatic logic [7:0] margin_of(input int record);
+    return field(record, 10)[63:56];
+  endfunction
+
+  // a record may allow a second outcome, whose words follow its expected words
   function automatic int expected_count(input int record);
-    return int'(field(record, 13));
+    return record_words[record];
+  endfunction
+
+  function automatic int primary_count(input int record);
+    return int'(field(record, 13)[15:0]);
+  endfunction
+
+  function automatic int other_count(input int record);
+    return int'(field(record, 13)[31:16]);
   endfunction
 
   task automatic load_script();
     string path;
     int at;
-    path = {"tests/cases/", test_name, ".hex"};
+    path = {"build/eco/src/tests/cases/", test_name, ".hex"};
     for (int i = 0; i < SCRIPT_WORDS; i++) begin
       script[i] = '0;
     end
@@ -185,7 +206,9 @@
         at += 1 + int'(script[at][15:0]);
       end
       record_expected[k] = at;
-      at += int'(script[record_base[k] + 13]);
+      record_words[k] = primary_count(k);
+      record_other[k] = 1'b0;
+      at += primary_count(k) + other_count(k);
     end
   endtask
 
@@ -278,6 +301,20 @@
   logic [47:0] expected_word [$];
   int          expected_record [$];
 
+  // the first word of a record that allows two outcomes tells which one came
+  function automatic void take_other_outcome(input int record);
+    for (int w = 0; w < primary_count(record); w++) begin
+      void'(expected_word.pop_front());
+      void'(expected_record.pop_front());
+    end
+    for (int w = other_count(record) - 1; w >= 0; w--) begin
+      expected_word.push_front(script[record_expected[record] + primary_count(record) + w][47:0]);
+      expected_record.push_front(record);
+    end
+    record_words[record] = other_count(record);
+    record_other[record] = 1'b1;
+  endfunction
+
   // frame model at the pixel port
   typedef enum logic [1:0] {OUTSIDE, INSIDE, BARRIER} frame_state_t;
   frame_state_t frame_state = OUTSIDE;
@@ -289,6 +326,7 @@
   bit          set_first = 1'b1;
   logic [1:0]  set_camera = '0;
   int          frames_started = 0;
+  int          sof_cycle = -1;
 
   // throughput
   int  first_pixel_cycle = -1;
@@ -387,6 +425,7 @@
               frame_camera = pix_cam;
               set_open = 1'b1;
               frames_started++;
+              sof_cycle = core_cycle;
               if (pix_eof || frame_size == 1) begin
                 frame_state = BARRIER;
               end
@@ -426,6 +465,11 @@
       end else begin
         int record;
         record = expected_record[0];
+        if (words_received[record] == 0 && other_count(record) != 0 && !record_other[record]
+            && feat_data !== expected_word[0]
+            && feat_data === script[record_expected[record] + primary_count(record)][47:0]) begin
+          take_other_outcome(record);
+        end
         if (frame_state != BARRIER || set_open) begin
           fail($sformatf("record %0d: a feature word came before the frame's last pixel and tracked set", record));
         end
@@ -474,16 +518,23 @@
   bit         ring_expect_capture [$];
   logic [7:0] ring_captured = '0;
   bit         ring_busy = 1'b0;
+  int         ring_in_cycle = 0;
 
   function automatic logic [7:0] register_mask(input int register);
     case (register)
       0, 1, 2, 3, 5, 7: return 8'hFF;
       4, 6: return 8'h07;
       8: return 8'h03;
+      REG_MARGIN: return 8'hFF;
       default: return 8'h00;
     endcase
   endfunction
 
+  // MARGIN is read back through ring_check, which names the register in its message
+  function automatic bit captured(input int register);
+    return register == REG_COMMIT || register == REG_STATUS || register == REG_MARGIN;
+  endfunction
+
   task automatic ring_model_reset();
     logic [7:0] reset_value [9];
     reset_value = '{8'h00, 8'h01, 8'h08, 8'h00, 8'h01, 8'h00, 8'h05, 8'h20, 8'h03};
@@ -524,6 +575,7 @@
 
       if (ring_in_valid && ring_in_ready === 1'b1) begin
         ring_in_transfers++;
+        ring_in_cycle = core_cycle;
       end
 
       if (ring_out_valid === 1'b1 && ring_out_ready) begin
@@ -586,14 +638,14 @@
     ring_expect_capture.push_back(1'b0);
     ring_expect_first.push_back(1'b0);
     if (!write && node == NODE) begin
-      ring_expect_data.push_back(register == REG_COMMIT || register == REG_STATUS ? 8'h00 : ring_register[register]);
-      ring_expect_capture.push_back(register == REG_COMMIT || register == REG_STATUS);
+      ring_expect_data.push_back(captured(register) ? 8'h00 : ring_register[register]);
+      ring_expect_capture.push_back(captured(register));
     end else begin
       ring_expect_data.push_back(data);
       ring_expect_capture.push_back(1'b0);
     end
     if (write && node == NODE) begin
-      if (register < 9) begin
+      if (register < 9 || register == REG_MARGIN) begin
         ring_register[register] = data & register_mask(register);
       end
     end
@@ -624,7 +676,7 @@
     ring_lock();
     ring_post(1'b0, NODE, register, 8'h00);
     ring_settle();
-    data = (register == REG_COMMIT || register == REG_STATUS) ? ring_captured : ring_register[register];
+    data = captured(register) ? ring_captured : ring_register[register];
     ring_unlock();
   endtask
 
@@ -670,6 +722,23 @@
     wait_transfer();
   endtask
 
+  task automatic configure_record(input int record);
+    if (!margin_run) begin
+      configure(applied(record));
+    end else begin
+      write_registers(applied(record));
+      if (flags(record) & FLAG_KEEP_MARGIN) begin
+        ring_check(REG_MARGIN, margin_of(record), "MARGIN left at its reset value");
+      end else begin
+        ring_write(REG_MARGIN, margin_of(record));
+      end
+      ring_write(REG_COMMIT, 8'h00);
+      wait_transfer();
+      ring_check(REG_MARGIN, margin_of(record), "MARGIN after its commit");
+      ring_check(REG_STATUS, 8'h00, "STATUS after a commit");
+    end
+  endtask
+
   task automatic poll_status(input logic [7:0] mask, input logic [7:0] expected, input string what);
     logic [7:0] value;
     for (int poll = 0; poll < 40; poll++) begin
@@ -854,7 +923,7 @@
       hold_released--;
     end
     if (flags(record) & FLAG_CONFIGURE) begin
-      configure(applied(record));
+      configure_record(record);
       @(negedge clk_core);
     end
     if (flags(record) & FLAG_RESET_OUTPUT) begin
@@ -1108,6 +1177,150 @@
     end
   endtask
 
+  // margin scenario
+  int commit_cycle = -1;
+  int older_copies = 0;
+  int newer_copies = 0;
+
+  task automatic margin_registers();
+    logic [7:0] pattern [4];
+    pattern = '{8'hFF, 8'hA5, 8'h5A, 8'h00};
+    for (int p = 0; p < 4; p++) begin
+      ring_write(REG_MARGIN, pattern[p]);
+      ring_check(REG_MARGIN, pattern[p], "MARGIN read-back");
+    end
+    ring_write(12, 8'h33);
+    for (int r = 0; r < 16; r++) begin
+      if (r != REG_COMMIT && r != REG_STATUS) begin
+        ring_check(r, ring_register[r], "register read-back beside MARGIN");
+      end
+    end
+  endtask
+
+  // the commit's data byte and the pix_sof transfer are offset core cycles apart;
+  // a negative offset commits in the frame, after its pix_sof
+  task automatic commit_near_sof(input int record);
+    int offset;
+    int started;
+    offset = int'(field(record, 15)[31:0]);
+    commit_cycle = -1;
+    started = frames_started;
+    if (offset >= 0) begin
+      fork
+        begin
+          ring_lock();
+          ring_post(1'b1, NODE, REG_COMMIT, 8'h00);
+          commit_cycle = ring_in_cycle;
+          ring_settle();
+          ring_unlock();
+        end
+        begin
+          wait (commit_cycle >= 0);
+          @(negedge clk_core);
+          while (core_cycle < commit_cycle + offset) begin
+            @(negedge clk_core);
+          end
+          send_frame(record);
+        end
+      join
+    end else begin
+      fork
+        send_frame(record);
+        begin
+          wait (frames_started > started);
+          while (core_cycle < sof_cycle - offset) begin
+            @(negedge clk_core);
+          end
+          ring_write(REG_COMMIT, 8'h00);
+          commit_cycle = ring_in_cycle;
+        end
+      join
+    end
+    if (offset < 0 && sof_cycle >= commit_cycle) begin
+      fail($sformatf("record %0d: the commit came before the frame's pix_sof", record));
+    end
+    wait_record(record);
+    if (offset >= 0) begin
+      if (record_other[record]) begin
+        older_copies++;
+      end else begin
+        newer_copies++;
+      end
+      $display("record %0d: pix_sof %0d core cycles after the commit, frame took the %s copy", record,
+               sof_cycle - commit_cycle, record_other[record] ? "older" : "newer");
+    end
+    wait_transfer();
+  endtask
+
+  task automatic ring_reset_in_frame(input int record);
+    while (sending_record < record || sent_pixels < frame_width(record) * frame_height(record) / 4) begin
+      @(negedge clk_core);
+    end
+    ring_check(REG_MARGIN, margin_of(record), "MARGIN in mid-frame");
+    ring_write(REG_MARGIN, 8'hC6);
+    ring_check(REG_MARGIN, 8'hC6, "MARGIN written in mid-frame");
+
+    // reset in mid-packet, then a read of MARGIN in the first cycle after it
+    ring_lock();
+    ring_expect_first.push_back(1'b1);
+    ring_expect_data.push_back({1'b1, NODE, 4'(REG_MARGIN)});
+    ring_expect_capture.push_back(1'b0);
+    ring_byte({1'b1, NODE, 4'(REG_MARGIN)}, 1'b1);
+    ring_reset_pulse();
+    ring_post(1'b0, NODE, REG_MARGIN, 8'h00);
+    ring_settle();
+    ring_unlock();
+    if (ring_captured !== 8'h00) begin
+      fail($sformatf("first access after a ring reset: register %0d reads %h, expected 00", REG_MARGIN, ring_captured));
+    end
+    if (sending_record != record || frame_state != INSIDE) begin
+      fail($sformatf("record %0d: the ring reset missed the frame", record));
+    end
+  endtask
+
+  task automatic margin_scenario();
+    int resets_before;
+    margin_registers();
+    for (int k = 0; k < record_count; k++) begin
+      if (flags(k) & FLAG_CONFIGURE) begin
+        configure_record(k);
+      end
+      if (flags(k) & FLAG_REFUSE) begin
+        write_registers(applied(k));
+        ring_write(REG_MARGIN, margin_of(k));
+        refuse(5, 8'd31, "width 31 with another margin");
+        ring_check(REG_MARGIN, margin_of(k), "MARGIN after a refused commit");
+      end
+      if (flags(k) & FLAG_COMMIT_SOF) begin
+        write_registers(applied(k));
+        ring_write(REG_MARGIN, margin_of(k));
+      end
+      @(negedge clk_core);
+
+      if (flags(k) & FLAG_COMMIT_SOF) begin
+        commit_near_sof(k);
+      end else if (flags(k) & FLAG_RING_RESET) begin
+        fork
+          send_frame(k);
+          ring_reset_in_frame(k);
+        join
+      end else if (field(k, 8) != 0) begin
+        resets_before = core_resets;
+        fork
+          send_frame(k);
+          begin
+            wait (core_resets > resets_before);
+            ring_check(REG_MARGIN, ring_register[REG_MARGIN], "first access after a core reset");
+          end
+        join
+      end else begin
+        send_frame(k);
+      end
+      wait_record(k);
+    end
+    $display("commits near pix_sof: %0d frames took the older copy, %0d the newer", older_copies, newer_copies);
+  endtask
+
   // main
   initial begin
     for (int k = 0; k < MAX_RECORDS; k++) begin
@@ -1119,7 +1332,8 @@
     random_gaps = test_name == "backpressure";
     random_sink = test_name == "backpressure";
     check_status = test_name == "errors";
-    measure = test_name == "workload" || test_name == "big_frames";
+    measure = test_name == "workload" || test_name == "big_frames" || test_name == "margin_workload";
+    margin_run = test_name == "margin" || test_name == "margin_workload";
     load_script();
     for (int k = 0; k < record_count; k++) begin
       for (int w = 0; w < expected_count(k); w++) begin
@@ -1133,6 +1347,9 @@
     @(negedge clk_core);
     rst_ring_n <= 1'b1;
     rst_core_n <= 1'b1;
+    if (test_name == "margin") begin
+      ring_check(REG_MARGIN, 8'h00, "first access after both resets");
+    end
     repeat (4) @(negedge clk_core);
 
     case (test_name)
@@ -1149,7 +1366,14 @@
           config_scenario();
         join
       end
-      "workload", "big_frames", "core_reset", "backpressure", "errors", "heap_edges", "contrast", "tracked": begin
+      "margin": begin
+        fork
+          tracked_thread();
+          margin_scenario();
+        join
+      end
+      "workload", "big_frames", "core_reset", "backpressure", "errors", "heap_edges", "contrast", "tracked",
+      "margin_workload": begin
         fork
           tracked_thread();
           run_frames();
@@ -1165,7 +1389,7 @@
       cycles = last_word_cycle - first_pixel_cycle + 1;
       percent = 100.0 * real'(pixel_transfers) / real'(cycles);
       $display("FIGURE cycles %0d", cycles);
-      if (test_name == "workload") begin
+      if (test_name == "workload" || test_name == "margin_workload") begin
         $display("FIGURE pixel_cycles_pct %0.3f", percent);
       end else begin
         $display("pixel cycles %0.3f %% of %0d", percent, cycles);
