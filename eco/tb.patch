diff -ru a/tb/avp_tb.sv b/tb/avp_tb.sv
--- a/tb/avp_tb.sv
+++ b/tb/avp_tb.sv
@@ -4,11 +4,13 @@
 
 `timescale 1ns/1ps
 
-`include "tb/avp_tb_case.sv"
-`include "tb/avp_tb_ingress_driver.sv"
-`include "tb/avp_tb_record_monitor.sv"
-`include "tb/avp_tb_ahb_master.sv"
-`include "tb/avp_tb_port_checker.sv"
+// The parts are named without their folder, so that a copy of the bench
+// finds its own parts on its include path before those of the project's root.
+`include "avp_tb_case.sv"
+`include "avp_tb_ingress_driver.sv"
+`include "avp_tb_record_monitor.sv"
+`include "avp_tb_ahb_master.sv"
+`include "avp_tb_port_checker.sv"
 
 module avp_tb;
 
@@ -34,11 +36,13 @@
   localparam logic [11:0] MALFORMED         = 12'h084;
   localparam logic [11:0] REQUESTS          = 12'h088;
   localparam logic [11:0] ANSWERS           = 12'h08c;
+  localparam logic [11:0] UNMATCHED         = 12'h094;
   localparam logic [11:0] RECORDS           = 12'h0a0;
 
   localparam logic [31:0] ID_VALUE      = 32'h4156_5031;
   localparam logic [31:0] TIMEOUT_RESET = 32'd4096;
   localparam logic [31:0] CLEAR_DONE    = 32'h8;
+  localparam logic [31:0] CONTROL_READ  = 32'h9;
 
   localparam int CORE_RESET_CYCLES   = 16;
   localparam int FABRIC_RESET_CYCLES = 8;
@@ -53,6 +57,10 @@
   localparam int READY_RANDOM  = 1;
   localparam int READY_STRETCH = 2;
   localparam int READY_HELD    = 3;
+  localparam int READY_TRICKLE = 4;
+
+  localparam int DROP_FULL_CYCLES    = 150;
+  localparam int DROP_TRICKLE_WRITES = 12;
 
   localparam string RUN_NAMES [12] = '{"workload", "walker", "table", "collide", "backpressure", "malformed",
                                        "ahb", "match_update", "ageing", "reset_core", "reset_fabric",
@@ -244,6 +252,10 @@
   int messages_sent = 0;
   bit traffic_done = 0;
   bit tests_may_start = 0;
+  longint traffic_base = 0;
+  bit break_pending = 0;
+  bit case_traffic_done = 0;
+  bit toggles_done = 1;
   int run_index;
 
   // Fork branches raise a flag when they end, and the parent waits for the
@@ -286,6 +298,17 @@
     core_cycles <= core_cycles + 1;
   end
 
+  // cycles that the source has waited behind a blocked record port
+  int blocked_cycles = 0;
+
+  always @(posedge core_clk) begin
+    if (u_checker.core_valid === 1'b1 && u_checker.core_ready === 1'b0 && u_checker.core_rec_ready === 1'b0) begin
+      blocked_cycles <= blocked_cycles + 1;
+    end else begin
+      blocked_cycles <= 0;
+    end
+  end
+
   // -------------------------------------------------------------------------
   // Verdict
   // -------------------------------------------------------------------------
@@ -473,15 +496,42 @@
       fail($sformatf("%s MESSAGES %0d differs from REQUESTS %0d plus ANSWERS %0d", when, values[0], values[2],
                      values[3]));
     end
-    if (values[8] !== values[4] + values[5] + values[6] + values[7]) begin
-      fail($sformatf("%s RECORDS %0d differs from the sum of the record kinds", when, values[8]));
+    check_record_identity(when, values);
+  endtask
+
+  // RECORDS counts the records taken since the counters were cleared, and
+  // UNMATCHED counts the kept misses among them and the dropped ones.
+  task automatic check_record_identity(string when, logic [31:0] values [9]);
+    logic [31:0] kept;
+    kept = 32'(u_records.unmatched_counted());
+    if (values[8] !== values[4] + kept + values[6] + values[7]) begin
+      fail($sformatf("%s RECORDS %0d differs from PAIRED %0d, EVICTED %0d, TIMEOUTS %0d and %0d UNMATCHED records",
+                     when, values[8], values[4], values[6], values[7], kept));
+    end
+    if (values[5] < kept || (!u_case.has_phase_writes() && values[5] !== kept)) begin
+      fail($sformatf("%s UNMATCHED reads %0d with %0d UNMATCHED records taken", when, values[5], kept));
     end
-    if (values[8] !== 32'(u_records.received_since_clear)) begin
-      fail($sformatf("%s RECORDS reads %0d, %0d records were taken", when, values[8],
-                     u_records.received_since_clear));
+    if (values[8] !== 32'(u_records.counted())) begin
+      fail($sformatf("%s RECORDS reads %0d, %0d records were taken", when, values[8], u_records.counted()));
     end
   endtask
 
+  // At the end of phase p, every counter against the model since its last
+  // clear; RECORDS only when no mid-traffic write could drop a miss.
+  task automatic check_phase_counters(int p);
+    logic [31:0] values [9];
+    bit exact;
+    read_counters(values);
+    exact = !(u_case.toggle_phase >= u_case.counted_from(p) && u_case.toggle_phase <= p);
+    for (int i = 0; i < 9; i++) begin
+      if ((i < 8 || exact) && values[i] !== u_case.model_counter(p, i)) begin
+        fail($sformatf("phase %0d end: counter %s reads %0d, the model counts %0d", p, COUNTER_NAMES[i], values[i],
+                       u_case.model_counter(p, i)));
+      end
+    end
+    check_record_identity($sformatf("phase %0d end:", p), values);
+  endtask
+
   task automatic check_fabric_reset_values(string when);
     u_ahb.expect_read(ID, ID_VALUE, {"ID ", when});
     u_ahb.expect_read(SCRATCH, 32'h0, {"SCRATCH ", when});
@@ -604,13 +654,21 @@
     int gap;
     completed = 0;
     @(posedge core_clk);
+    traffic_base = u_ingress.accepted - longint'(first);
     for (int i = first; i <= last; i++) begin
       if (u_ingress.abort) begin
         return;
       end
       if (u_case.phase_break(i)) begin
         u_ingress.idle(0);
-        if (u_case.has_phase_records && u_records.checking && phase + 1 < u_case.phase_count) begin
+        if (u_case.has_phase_writes()) begin
+          break_pending = 1;
+          if (phase + 1 < u_case.phase_count) begin
+            finish_phase(int'(u_case.phase_records[phase + 1]));
+            write_at_break(phase + 1);
+          end
+          break_pending = 0;
+        end else if (u_case.has_phase_records && u_records.checking && phase + 1 < u_case.phase_count) begin
           wait_phase_records(int'(u_case.phase_records[phase + 1]));
         end
         wait_dut_idle($sformatf("phase %0d end", phase));
@@ -645,6 +703,140 @@
     completed = 1;
   endtask
 
+  // A dropped miss leaves no record to wait for, so the end of a phase waits
+  // for UNMATCHED to reach the model's count, then for the slice to go idle.
+  task automatic wait_unmatched(logic [31:0] count, string when);
+    logic [31:0] value;
+    int polls;
+    polls = 0;
+    forever begin
+      read_core(UNMATCHED, value);
+      if (value === count || value > count || u_ingress.abort) begin
+        break;
+      end
+      if (++polls > 2000) begin
+        break;
+      end
+      repeat (32) begin
+        @(posedge core_clk);
+      end
+    end
+    if (value !== count) begin
+      fail($sformatf("%s: UNMATCHED reads %0d, the model counts %0d", when, value, count));
+    end
+  endtask
+
+  // Ends the current phase of a case with phase writes: every record below
+  // line count has come, and the misses that did not come were dropped.
+  task automatic finish_phase(int count);
+    int cycles;
+    string when;
+    when = $sformatf("phase %0d end", phase);
+    if (phase == u_case.toggle_phase) begin
+      wait (toggles_done);
+    end
+    wait_unmatched(u_case.model_counter(phase, 5), when);
+    wait_dut_idle(when);
+    cycles = 0;
+    while (!u_records.settled(count) && cycles < 4000) begin
+      repeat (16) begin
+        @(posedge core_clk);
+      end
+      cycles += 16;
+    end
+    if (!u_records.settled(count)) begin
+      u_records.report_missing();
+      fail($sformatf("%s: records of the phase missing", when));
+    end
+    u_records.close_optional(count);
+    if (phase == u_case.toggle_phase) begin
+      $display("toggles: %0d misses kept, %0d dropped", u_records.kept, u_records.dropped);
+      if (u_records.kept == 0 || u_records.dropped == 0) begin
+        fail("toggles: the writes in mid-traffic did not divide the misses");
+      end
+    end
+    check_phase_counters(phase);
+  endtask
+
+  task automatic write_at_break(int p);
+    logic [31:0] data;
+    for (int i = 0; i < u_case.phase_write_count; i++) begin
+      if (u_case.break_write(i, p)) begin
+        data = u_case.phase_writes[i][31:0];
+        write_core(u_case.phase_writes[i][43:32], data);
+        if (u_case.phase_writes[i][43:32] == CONTROL) begin
+          u_ahb.expect_read(CONTROL, data & CONTROL_READ, $sformatf("CONTROL written %h at the break into phase %0d",
+                                                                     data, p));
+          if (data[2]) begin
+            u_records.count_from_here();
+            messages_sent = 0;
+          end
+        end
+      end
+    end
+  endtask
+
+  // In the toggle phase UNMATCHED_DROP changes under traffic: first with the
+  // record port held until the source waits behind a full FIFO, then with
+  // the port trickling so the FIFO stays nearly full, then freely.
+  task automatic toggle_unmatched_drop();
+    logic [31:0] unused;
+    logic [31:0] data;
+    int response;
+    int writes;
+    int stage;
+    int stage_writes;
+    longint stage_start;
+    wait (phase == u_case.toggle_phase || case_traffic_done);
+    if (case_traffic_done) begin
+      toggles_done = 1;
+      return;
+    end
+    data = u_case.toggle_data;
+    u_records.drop_start(!data[3]);
+    u_records.set_mode(READY_HELD, 1'b0);
+    writes = 0;
+    stage = 0;
+    stage_writes = 0;
+    stage_start = core_cycles;
+    while (phase == u_case.toggle_phase && !break_pending && !case_traffic_done && !u_ingress.abort) begin
+      repeat ($urandom_range(24)) begin
+        @(posedge core_clk);
+      end
+      u_ahb.lock();
+      u_records.drop_issue(data[3]);
+      u_ahb.issue(1'b1, CONTROL, 3'd2, data, unused, response);
+      u_ahb.unlock();
+      u_records.drop_ended(u_ingress.accepted - traffic_base);
+      if (response != OKAY) begin
+        fail($sformatf("CONTROL write %h in mid-traffic ended %s", data, u_ahb.response_name(response)));
+      end
+      data[3] = !data[3];
+      writes++;
+      stage_writes++;
+      if (stage == 0 && blocked_cycles >= DROP_FULL_CYCLES) begin
+        $display("%0.3f ns toggles: source blocked behind a full FIFO after %0d writes", $realtime, stage_writes);
+        u_records.set_mode(READY_TRICKLE);
+        stage = 1;
+        stage_writes = 0;
+      end else if (stage == 0 && core_cycles - stage_start > 20000) begin
+        fail("toggles: the record FIFO never filled with the record port held");
+        u_records.set_mode(READY_ALWAYS);
+        stage = 2;
+      end else if (stage == 1 && stage_writes >= DROP_TRICKLE_WRITES) begin
+        u_records.set_mode(READY_ALWAYS);
+        stage = 2;
+        stage_writes = 0;
+      end
+    end
+    u_records.set_mode(READY_ALWAYS);
+    $display("toggles: %0d CONTROL writes in phase %0d, ending at stage %0d", writes, u_case.toggle_phase, stage);
+    if (stage < 2) begin
+      fail($sformatf("toggles: the phase ended at stage %0d of 2", stage));
+    end
+    toggles_done = 1;
+  endtask
+
   // Waits for every expected record, reports what is missing once the slice
   // has gone idle without it, and then watches for extra records.
   task automatic wait_records(string when);
@@ -671,13 +863,33 @@
     bit completed;
     u_records.restart();
     messages_sent = 0;
+    case_traffic_done = 0;
+    toggles_done = (u_case.toggle_phase < 0);
     set_phase(0);
     apply_config();
     settle(0);
-    run_traffic(0, u_case.beat_count - 1, style, completed);
+    branch_done[34] = 0;
+    branch_done[35] = 0;
+    fork
+      begin
+        run_traffic(0, u_case.beat_count - 1, style, completed);
+        case_traffic_done = 1;
+        branch_done[34] = 1;
+      end
+      begin
+        if (u_case.toggle_phase >= 0) begin
+          toggle_unmatched_drop();
+        end
+        branch_done[35] = 1;
+      end
+    join_none
+    wait (branch_done[34] && branch_done[35]);
     if (!completed) begin
       fail($sformatf("%s: traffic did not complete", when));
     end
+    if (u_case.has_phase_writes()) begin
+      finish_phase(u_case.record_count);
+    end
     wait_records(when);
     check_counters(when);
   endtask
@@ -1132,6 +1344,18 @@
     u_ahb.expect_read(CONTROL, 32'h0, "CONTROL scan disabled");
     u_ahb.write(CONTROL, 32'h1);
     u_ahb.expect_read(CONTROL, 32'h1, "CONTROL scan enabled");
+
+    // UNMATCHED_DROP reads back, CLEAR and COUNTER_CLEAR read 0
+    begin
+      logic [31:0] written [6];
+      logic [31:0] stored [6];
+      written = '{32'hf, 32'h8, 32'hffff_fff6, 32'hffff_ffff, 32'h9, 32'h1};
+      stored  = '{32'h9, 32'h8, 32'h0,         32'h9,         32'h9, 32'h1};
+      for (int i = 0; i < 6; i++) begin
+        u_ahb.write(CONTROL, written[i]);
+        u_ahb.expect_read(CONTROL, stored[i], $sformatf("CONTROL after writing %h", written[i]));
+      end
+    end
     begin
       // 32,868 and the all-ones word hold a small value in bits [14:0]
       logic [31:0] written [10];
@@ -1246,6 +1470,8 @@
     u_ahb.write(INT_STATUS, 32'hf);
 
     // the case's traffic from a clean core, counters against the model
+    u_ahb.write(CONTROL, 32'h9);
+    u_ahb.expect_read(CONTROL, 32'h9, "CONTROL before a core reset");
     core_reset_pulse(CORE_RESET_CYCLES);
     wait_core_ready("after the core reset");
     u_ahb.expect_read(SCRATCH, 32'h0ddb_a11, "SCRATCH across a core reset");
@@ -1258,13 +1484,17 @@
       fail($sformatf("STATUS %h with the slice idle", status));
     end
 
-    // event bits follow the counters
+    // event bits follow the events of the whole case
+    if (u_case.has_phase_writes() && u_case.table_cleared()) begin
+      u_ahb.expect_read(INT_STATUS, CLEAR_DONE, "INT_STATUS after clears in the case", CLEAR_DONE);
+      u_ahb.write(INT_STATUS, CLEAR_DONE);
+    end
     begin
       logic [31:0] expected;
       expected = 32'h0;
-      expected[0] = u_case.counters[1] != 0;
-      expected[1] = u_case.counters[7] != 0;
-      expected[2] = u_case.counters[6] != 0;
+      expected[0] = u_case.event_total(1) != 0;
+      expected[1] = u_case.event_total(7) != 0;
+      expected[2] = u_case.event_total(6) != 0;
       u_ahb.expect_read(INT_STATUS, expected, "INT_STATUS after traffic", 32'h7);
       check_irq(expected[2:0] != 3'b000, "after traffic");
       for (int bit_index = 0; bit_index < 3; bit_index++) begin
@@ -1275,7 +1505,7 @@
                             32'h7);
         end
       end
-      if (u_case.counters[1] == 0 || u_case.counters[7] == 0 || u_case.counters[6] == 0) begin
+      if (u_case.event_total(1) == 0 || u_case.event_total(7) == 0 || u_case.event_total(6) == 0) begin
         note("the ahb case does not raise every event bit");
       end
       check_irq(1'b0, "after clearing every bit");
@@ -2268,7 +2498,7 @@
       finish_run();
     end else begin
       u_records.load({case_directory, "/records.hex"}, {case_directory, "/alternatives.hex"},
-                     u_case.record_count);
+                     u_case.record_count, {case_directory, "/drops.hex"});
       $display("run %s, seed %0d", test_name, seed);
       run_index = -1;
       foreach (RUN_NAMES[i]) begin
diff -ru a/tb/avp_tb_case.sv b/tb/avp_tb_case.sv
--- a/tb/avp_tb_case.sv
+++ b/tb/avp_tb_case.sv
@@ -16,6 +16,7 @@
   localparam logic [11:0] ADDR_MATCH_CODE   = 12'h010;
   localparam logic [11:0] ADDR_MATCH_VENDOR = 12'h014;
   localparam logic [11:0] ADDR_MATCH_WRITE  = 12'h040;
+  localparam logic [11:0] ADDR_CONTROL      = 12'h020;
 
   logic [31:0]  counts   [0:3];
   logic [175:0] beats    [0:MAX_BEATS-1];
@@ -24,6 +25,8 @@
   logic [31:0]  counters [0:8];
   logic [31:0]  phase_records [0:MAX_PHASES-1];
   logic [43:0]  updates [0:MAX_CONFIG-1];
+  logic [63:0]  phase_writes [0:MAX_CONFIG-1];
+  logic [31:0]  phase_counters [0:9*MAX_PHASES-1];
 
   // header-bound stretch of the walker case, from stretch.hex
   localparam int MAX_REPEATS = 256;
@@ -41,6 +44,10 @@
   int config_count;
   int update_count;
   bit has_phase_records;
+  bit has_phase_counters;
+  int phase_write_count;
+  int toggle_phase;
+  logic [31:0] toggle_data;
   int errors = 0;
   bit loaded;
 
@@ -134,6 +141,30 @@
       end
     end
 
+    has_phase_counters = file_exists({directory, "/phase_counters.hex"});
+    if (has_phase_counters) begin
+      $readmemh({directory, "/phase_counters.hex"}, phase_counters, 0, 9 * phase_count - 1);
+    end
+    phase_write_count = 0;
+    toggle_phase = -1;
+    if (file_exists({directory, "/phase_writes.hex"})) begin
+      for (int i = 0; i < MAX_CONFIG; i++) begin
+        phase_writes[i] = '1;
+      end
+      $readmemh({directory, "/phase_writes.hex"}, phase_writes);
+      while (phase_write_count < MAX_CONFIG && phase_writes[phase_write_count] != '1) begin
+        if (phase_writes[phase_write_count][47:44] == 4'd1) begin
+          toggle_phase = int'(phase_writes[phase_write_count][63:48]);
+          toggle_data = phase_writes[phase_write_count][31:0];
+        end
+        phase_write_count++;
+      end
+      if (!has_phase_counters || toggle_phase >= phase_count) begin
+        fail("phase writes need phase_counters.hex and a toggle phase inside the case");
+        return;
+      end
+    end
+
     has_stretch = file_exists({directory, "/stretch.hex"});
     if (has_stretch) begin
       $readmemh({directory, "/stretch.hex"}, stretch, 0, 3);
@@ -211,6 +242,69 @@
     end
   endfunction
 
+  // -------------------------------------------------------------------------
+  // Phase writes and counters
+  // -------------------------------------------------------------------------
+
+  function automatic bit has_phase_writes();
+    return phase_write_count > 0;
+  endfunction
+
+  function automatic bit break_write(int i, int p);
+    return phase_writes[i][63:48] == 16'(p) && phase_writes[i][47:44] == 4'd0;
+  endfunction
+
+  function automatic bit counters_cleared_at(int p);
+    for (int i = 0; i < phase_write_count; i++) begin
+      if (break_write(i, p) && phase_writes[i][43:32] == ADDR_CONTROL && phase_writes[i][2]) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  function automatic bit table_cleared();
+    for (int i = 0; i < phase_write_count; i++) begin
+      if (phase_writes[i][47:44] == 4'd0 && phase_writes[i][43:32] == ADDR_CONTROL && phase_writes[i][1]) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // First phase whose counts the counters hold at the end of phase p
+  function automatic int counted_from(int p);
+    for (int q = p; q > 0; q--) begin
+      if (counters_cleared_at(q)) begin
+        return q;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Counter i of the model at the end of phase p
+  function automatic logic [31:0] model_counter(int p, int i);
+    logic [31:0] total;
+    total = 0;
+    for (int q = counted_from(p); q <= p; q++) begin
+      total += phase_counters[9 * q + i];
+    end
+    return total;
+  endfunction
+
+  // Events of the whole case, counter clears ignored
+  function automatic logic [31:0] event_total(int i);
+    logic [31:0] total;
+    if (!has_phase_counters) begin
+      return counters[i];
+    end
+    total = 0;
+    for (int q = 0; q < phase_count; q++) begin
+      total += phase_counters[9 * q + i];
+    end
+    return total;
+  endfunction
+
   function automatic bit entry_touched_by_update(int index);
     for (int i = 0; i < update_count; i++) begin
       if (updates[i][43:32] == ADDR_MATCH_WRITE && int'(updates[i][21:16]) == index) begin
diff -ru a/tb/avp_tb_record_monitor.sv b/tb/avp_tb_record_monitor.sv
--- a/tb/avp_tb_record_monitor.sv
+++ b/tb/avp_tb_record_monitor.sv
@@ -16,6 +16,9 @@
   localparam int READY_RANDOM  = 1;
   localparam int READY_STRETCH = 2;
   localparam int READY_HELD    = 3;
+  localparam int READY_TRICKLE = 4;
+
+  localparam logic [2:0] STATUS_UNMATCHED = 3'd5;
 
   // -------------------------------------------------------------------------
   // Expected records
@@ -33,6 +36,17 @@
   int free_total = 0;
   int free_matched = 0;
 
+  // Misses that a mid-traffic UNMATCHED_DROP write may drop: the end beat of
+  // each one's answer, and the bit after each write with the beat count
+  // taken when that write ended (-1 while it runs)
+  logic [31:0] drop_line [0:MAX_RECORDS-1];
+  bit has_drops;
+  bit drop_value [$];
+  longint drop_end [$];
+  int drop_position = 0;
+  int dropped = 0;
+  int kept = 0;
+
   // -------------------------------------------------------------------------
   // State
   // -------------------------------------------------------------------------
@@ -44,6 +58,9 @@
   logic [255:0] captured [$];
   int received = 0;
   int received_since_clear = 0;
+  int unmatched_received = 0;
+  int counted_base = 0;
+  int unmatched_base = 0;
   longint cycle = 0;
   longint last_record_cycle = 0;
   int ready_mode = READY_HELD;
@@ -64,7 +81,7 @@
     end
   endtask
 
-  task automatic load(string path, string alternatives_path, int count);
+  task automatic load(string path, string alternatives_path, int count, string drops_path = "");
     int handle;
     expected_count = 0;
     if (count > MAX_RECORDS) begin
@@ -84,10 +101,25 @@
         $readmemh(alternatives_path, alternative, 0, count - 1);
       end
     end
+    has_drops = 0;
+    if (drops_path != "") begin
+      handle = $fopen(drops_path, "r");
+      has_drops = (handle != 0);
+      if (has_drops) begin
+        $fclose(handle);
+        if (count > 0) begin
+          $readmemh(drops_path, drop_line, 0, count - 1);
+        end
+      end
+    end
     expected_count = count;
     restart();
   endtask
 
+  function automatic bit optional(int index);
+    return has_drops && drop_line[index][31];
+  endfunction
+
   function automatic bit fits(int index, logic [255:0] record);
     return expected[index][255:0] == record || (has_alternatives && alternative[index][255:0] == record);
   endfunction
@@ -102,6 +134,14 @@
     ordered_next = 0;
     skipped = 0;
     received_since_clear = 0;
+    unmatched_received = 0;
+    counted_base = 0;
+    unmatched_base = 0;
+    drop_value.delete();
+    drop_end.delete();
+    drop_position = 0;
+    dropped = 0;
+    kept = 0;
     for (int i = 0; i < expected_count; i++) begin
       free_closed[i] = 0;
       if (expected[i][259:256] == 4'd0) begin
@@ -133,6 +173,97 @@
     return 0;
   endfunction
 
+  // -------------------------------------------------------------------------
+  // Misses under mid-traffic UNMATCHED_DROP writes
+  // -------------------------------------------------------------------------
+
+  task automatic drop_start(bit value);
+    drop_value.delete();
+    drop_end.delete();
+    drop_value.push_back(value);
+    drop_end.push_back(0);
+    drop_position = 0;
+  endtask
+
+  task automatic drop_issue(bit value);
+    drop_value.push_back(value);
+    drop_end.push_back(-1);
+  endtask
+
+  task automatic drop_ended(longint beats_taken);
+    drop_end[drop_end.size() - 1] = beats_taken;
+  endtask
+
+  // Gives the miss of line index the first write at or after the current one
+  // whose bit matches, and no earlier one than the last write that ended
+  // before its answer's end beat was taken.
+  task automatic resolve(int index, bit was_kept);
+    int beat;
+    int first;
+    int found;
+    beat = int'(drop_line[index][30:0]);
+    first = drop_position;
+    for (int j = 1; j < drop_end.size(); j++) begin
+      if (drop_end[j] >= 0 && drop_end[j] <= longint'(beat) && j > first) begin
+        first = j;
+      end
+    end
+    found = -1;
+    for (int j = first; j < drop_value.size() && found < 0; j++) begin
+      if (drop_value[j] == !was_kept) begin
+        found = j;
+      end
+    end
+    if (found < 0) begin
+      fail($sformatf("miss %0d with end beat %0d %s, but no write from %0d of %0d leaves UNMATCHED_DROP at %0d: %s",
+                     index, beat, was_kept ? "kept" : "dropped", first, drop_value.size() - 1, !was_kept,
+                     describe(expected[index][255:0])));
+      return;
+    end
+    drop_position = found;
+    if (was_kept) begin
+      kept++;
+    end else begin
+      dropped++;
+    end
+  endtask
+
+  // Every line below count that must come has come.
+  function automatic bit settled(int count);
+    for (int q = ordered_next; q < ordered.size() && ordered[q] < count; q++) begin
+      if (!optional(ordered[q])) begin
+        return 0;
+      end
+    end
+    for (int i = 0; i < count; i++) begin
+      if (expected[i][259:256] != 4'd0 && !free_closed[i]) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  // Misses below count that have not come were dropped.
+  task automatic close_optional(int count);
+    while (ordered_next < ordered.size() && ordered[ordered_next] < count && optional(ordered[ordered_next])) begin
+      resolve(ordered[ordered_next], 0);
+      ordered_next++;
+    end
+  endtask
+
+  task automatic count_from_here();
+    counted_base = received_since_clear;
+    unmatched_base = unmatched_received;
+  endtask
+
+  function automatic int counted();
+    return received_since_clear - counted_base;
+  endfunction
+
+  function automatic int unmatched_counted();
+    return unmatched_received - unmatched_base;
+  endfunction
+
   function automatic bit complete();
     return ordered_next == ordered.size() && free_matched == free_total;
   endfunction
@@ -168,8 +299,12 @@
   // -------------------------------------------------------------------------
 
   task automatic take(logic [255:0] record);
+    int next;
     received++;
     received_since_clear++;
+    if (record[130:128] == STATUS_UNMATCHED) begin
+      unmatched_received++;
+    end
     last_record_cycle = cycle;
     if (forbid) begin
       fail($sformatf("record while none may leave: %s", describe(record)));
@@ -183,7 +318,25 @@
     if (!checking) begin
       return;
     end
+
+    // misses passed over were dropped
+    if (has_drops) begin
+      next = ordered_next;
+      while (next < ordered.size() && optional(ordered[next]) && !fits(ordered[next], record)) begin
+        next++;
+      end
+      if (next > ordered_next && next < ordered.size() && fits(ordered[next], record)) begin
+        while (ordered_next < next) begin
+          resolve(ordered[ordered_next], 0);
+          ordered_next++;
+        end
+      end
+    end
+
     if (ordered_next < ordered.size() && fits(ordered[ordered_next], record)) begin
+      if (optional(ordered[ordered_next])) begin
+        resolve(ordered[ordered_next], 1);
+      end
       ordered_next++;
       return;
     end
@@ -280,6 +433,10 @@
         stretch_left--;
         rec_ready <= stretch_low ? 1'b0 : ($urandom_range(99) < 90);
       end
+      READY_TRICKLE: begin
+        // slower than the table makes records, so the FIFO stays full
+        rec_ready <= ($urandom_range(99) < 20);
+      end
       default: begin
         rec_ready <= ready_level;
       end
