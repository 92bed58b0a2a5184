diff -ru a/rtl/avp_reg.sv b/rtl/avp_reg.sv
--- a/rtl/avp_reg.sv
+++ b/rtl/avp_reg.sv
@@ -29,6 +29,7 @@
 
   // configuration
   output logic        cfg_scan_enable,
+  output logic        cfg_unmatched_drop,
   output logic [14:0] cfg_timeout,
   output logic        cfg_clear,
 
@@ -94,39 +95,40 @@
   );
 
   avp_reg_core u_core (
-    .clk             (clk),
-    .rst             (rst),
-    .fabric_rst      (fabric_rst_core),
-    .scan_en         (scan_en),
-    .request         (request),
-    .ack             (ack),
-    .cross_index     (cross_index),
-    .cross_write     (cross_write),
-    .cross_wdata     (cross_wdata),
-    .core_rdata      (core_rdata),
-    .irq_core        (irq_core),
-    .cfg_scan_enable (cfg_scan_enable),
-    .cfg_timeout     (cfg_timeout),
-    .cfg_clear       (cfg_clear),
-    .match_we        (match_we),
-    .match_index     (match_index),
-    .match_ctrl      (match_ctrl),
-    .match_rd_index  (match_rd_index),
-    .match_rd_code   (match_rd_code),
-    .match_rd_vendor (match_rd_vendor),
-    .match_rd_ctrl   (match_rd_ctrl),
-    .clear_busy      (clear_busy),
-    .ing_level       (ing_level),
-    .ev_message      (ev_message),
-    .ev_malformed    (ev_malformed),
-    .ev_request      (ev_request),
-    .ev_answer       (ev_answer),
-    .ev_paired       (ev_paired),
-    .ev_unmatched    (ev_unmatched),
-    .ev_evicted      (ev_evicted),
-    .ev_timeout      (ev_timeout),
-    .ev_record       (ev_record),
-    .ev_clear_done   (ev_clear_done)
+    .clk                (clk),
+    .rst                (rst),
+    .fabric_rst         (fabric_rst_core),
+    .scan_en            (scan_en),
+    .request            (request),
+    .ack                (ack),
+    .cross_index        (cross_index),
+    .cross_write        (cross_write),
+    .cross_wdata        (cross_wdata),
+    .core_rdata         (core_rdata),
+    .irq_core           (irq_core),
+    .cfg_scan_enable    (cfg_scan_enable),
+    .cfg_unmatched_drop (cfg_unmatched_drop),
+    .cfg_timeout        (cfg_timeout),
+    .cfg_clear          (cfg_clear),
+    .match_we           (match_we),
+    .match_index        (match_index),
+    .match_ctrl         (match_ctrl),
+    .match_rd_index     (match_rd_index),
+    .match_rd_code      (match_rd_code),
+    .match_rd_vendor    (match_rd_vendor),
+    .match_rd_ctrl      (match_rd_ctrl),
+    .clear_busy         (clear_busy),
+    .ing_level          (ing_level),
+    .ev_message         (ev_message),
+    .ev_malformed       (ev_malformed),
+    .ev_request         (ev_request),
+    .ev_answer          (ev_answer),
+    .ev_paired          (ev_paired),
+    .ev_unmatched       (ev_unmatched),
+    .ev_evicted         (ev_evicted),
+    .ev_timeout         (ev_timeout),
+    .ev_record          (ev_record),
+    .ev_clear_done      (ev_clear_done)
   );
 
 endmodule
diff -ru a/rtl/avp_reg_core.sv b/rtl/avp_reg_core.sv
--- a/rtl/avp_reg_core.sv
+++ b/rtl/avp_reg_core.sv
@@ -21,6 +21,7 @@
 
   // configuration
   output logic                      cfg_scan_enable,
+  output logic                      cfg_unmatched_drop,
   output logic [14:0]               cfg_timeout,
   output logic                      cfg_clear,
 
@@ -106,13 +107,15 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      cfg_scan_enable <= 1'b1;
-      cfg_clear       <= 1'b0;
+      cfg_scan_enable    <= 1'b1;
+      cfg_unmatched_drop <= 1'b0;
+      cfg_clear          <= 1'b0;
       counter_clear   <= 1'b0;
     end
     else begin
       if (write_action && (cross_index == ADDR_CONTROL[7:2])) begin
-        cfg_scan_enable <= cross_wdata[0];
+        cfg_scan_enable    <= cross_wdata[0];
+        cfg_unmatched_drop <= cross_wdata[3];
       end
       cfg_clear     <= write_action && (cross_index == ADDR_CONTROL[7:2]) && cross_wdata[1];
       counter_clear <= write_action && (cross_index == ADDR_CONTROL[7:2]) && cross_wdata[2];
@@ -227,7 +230,7 @@
   always_comb begin
     read_value = 32'd0;
     case (cross_index)
-      ADDR_CONTROL[7:2]:           read_value = {31'd0, cfg_scan_enable};
+      ADDR_CONTROL[7:2]:           read_value = {28'd0, cfg_unmatched_drop, 2'd0, cfg_scan_enable};
       ADDR_STATUS[7:2]:            read_value = {16'd0, ing_level, 7'd0, clear_busy};
       ADDR_TIMEOUT[7:2]:           read_value = {17'd0, cfg_timeout};
       ADDR_INT_STATUS[7:2]:        read_value = {28'd0, int_status};
diff -ru a/rtl/avp_slice.sv b/rtl/avp_slice.sv
--- a/rtl/avp_slice.sv
+++ b/rtl/avp_slice.sv
@@ -110,6 +110,7 @@
 
   // configuration
   logic         cfg_scan_enable;
+  logic         cfg_unmatched_drop;
   logic [14:0]  cfg_timeout;
   logic         cfg_clear;
 
@@ -299,29 +300,30 @@
   // ---------------------------------------------------------------------------
 
   avp_txt u_txt (
-    .clk             (core_clk),
-    .rst             (core_rst),
-    .op_valid        (op_valid),
-    .op_ready        (op_ready),
-    .op_answer       (op_answer),
-    .op_key          (op_key),
-    .op_summary      (op_summary),
-    .timestamp       (timestamp),
-    .ing_level       (ing_level),
-    .cfg_scan_enable (cfg_scan_enable),
-    .cfg_timeout     (cfg_timeout),
-    .cfg_clear       (cfg_clear),
-    .record_valid    (record_valid),
-    .record_data     (record_data),
-    .record_credit   (record_credit),
-    .ev_request      (ev_request),
-    .ev_answer       (ev_answer),
-    .ev_paired       (ev_paired),
-    .ev_unmatched    (ev_unmatched),
-    .ev_evicted      (ev_evicted),
-    .ev_timeout      (ev_timeout),
-    .clear_busy      (clear_busy),
-    .ev_clear_done   (ev_clear_done)
+    .clk                (core_clk),
+    .rst                (core_rst),
+    .op_valid           (op_valid),
+    .op_ready           (op_ready),
+    .op_answer          (op_answer),
+    .op_key             (op_key),
+    .op_summary         (op_summary),
+    .timestamp          (timestamp),
+    .ing_level          (ing_level),
+    .cfg_scan_enable    (cfg_scan_enable),
+    .cfg_unmatched_drop (cfg_unmatched_drop),
+    .cfg_timeout        (cfg_timeout),
+    .cfg_clear          (cfg_clear),
+    .record_valid       (record_valid),
+    .record_data        (record_data),
+    .record_credit      (record_credit),
+    .ev_request         (ev_request),
+    .ev_answer          (ev_answer),
+    .ev_paired          (ev_paired),
+    .ev_unmatched       (ev_unmatched),
+    .ev_evicted         (ev_evicted),
+    .ev_timeout         (ev_timeout),
+    .clear_busy         (clear_busy),
+    .ev_clear_done      (ev_clear_done)
   );
 
   // ---------------------------------------------------------------------------
@@ -345,48 +347,49 @@
   // ---------------------------------------------------------------------------
 
   avp_reg u_reg (
-    .fabric_clk      (fabric_clk),
-    .fabric_rst      (fabric_rst),
-    .core_rst_fabric (core_rst_fabric),
-    .ahb_hsel        (ahb_hsel),
-    .ahb_haddr       (ahb_haddr),
-    .ahb_htrans      (ahb_htrans),
-    .ahb_hwrite      (ahb_hwrite),
-    .ahb_hsize       (ahb_hsize),
-    .ahb_hwdata      (ahb_hwdata),
-    .ahb_hready      (ahb_hready),
-    .ahb_hreadyout   (ahb_hreadyout),
-    .ahb_hresp       (ahb_hresp),
-    .ahb_hrdata      (ahb_hrdata),
-    .irq             (irq),
-    .clk             (core_clk),
-    .rst             (core_rst),
-    .fabric_rst_core (fabric_rst_core),
-    .scan_en         (scan_en),
-    .cfg_scan_enable (cfg_scan_enable),
-    .cfg_timeout     (cfg_timeout),
-    .cfg_clear       (cfg_clear),
-    .match_we        (match_we),
-    .match_index     (match_index),
-    .match_code      (match_code),
-    .match_vendor    (match_vendor),
-    .match_ctrl      (match_ctrl),
-    .match_rd_index  (match_rd_index),
-    .match_rd_code   (match_rd_code),
-    .match_rd_vendor (match_rd_vendor),
-    .match_rd_ctrl   (match_rd_ctrl),
-    .clear_busy      (clear_busy),
-    .ing_level       (ing_level),
-    .ev_message      (ev_message),
-    .ev_malformed    (ev_malformed),
-    .ev_request      (ev_request),
-    .ev_answer       (ev_answer),
-    .ev_paired       (ev_paired),
-    .ev_unmatched    (ev_unmatched),
-    .ev_evicted      (ev_evicted),
-    .ev_timeout      (ev_timeout),
-    .ev_record       (ev_record),
-    .ev_clear_done   (ev_clear_done)
+    .fabric_clk         (fabric_clk),
+    .fabric_rst         (fabric_rst),
+    .core_rst_fabric    (core_rst_fabric),
+    .ahb_hsel           (ahb_hsel),
+    .ahb_haddr          (ahb_haddr),
+    .ahb_htrans         (ahb_htrans),
+    .ahb_hwrite         (ahb_hwrite),
+    .ahb_hsize          (ahb_hsize),
+    .ahb_hwdata         (ahb_hwdata),
+    .ahb_hready         (ahb_hready),
+    .ahb_hreadyout      (ahb_hreadyout),
+    .ahb_hresp          (ahb_hresp),
+    .ahb_hrdata         (ahb_hrdata),
+    .irq                (irq),
+    .clk                (core_clk),
+    .rst                (core_rst),
+    .fabric_rst_core    (fabric_rst_core),
+    .scan_en            (scan_en),
+    .cfg_scan_enable    (cfg_scan_enable),
+    .cfg_unmatched_drop (cfg_unmatched_drop),
+    .cfg_timeout        (cfg_timeout),
+    .cfg_clear          (cfg_clear),
+    .match_we           (match_we),
+    .match_index        (match_index),
+    .match_code         (match_code),
+    .match_vendor       (match_vendor),
+    .match_ctrl         (match_ctrl),
+    .match_rd_index     (match_rd_index),
+    .match_rd_code      (match_rd_code),
+    .match_rd_vendor    (match_rd_vendor),
+    .match_rd_ctrl      (match_rd_ctrl),
+    .clear_busy         (clear_busy),
+    .ing_level          (ing_level),
+    .ev_message         (ev_message),
+    .ev_malformed       (ev_malformed),
+    .ev_request         (ev_request),
+    .ev_answer          (ev_answer),
+    .ev_paired          (ev_paired),
+    .ev_unmatched       (ev_unmatched),
+    .ev_evicted         (ev_evicted),
+    .ev_timeout         (ev_timeout),
+    .ev_record          (ev_record),
+    .ev_clear_done      (ev_clear_done)
   );
 
   // ---------------------------------------------------------------------------
diff -ru a/rtl/avp_txt.sv b/rtl/avp_txt.sv
--- a/rtl/avp_txt.sv
+++ b/rtl/avp_txt.sv
@@ -17,6 +17,7 @@
   input  logic [31:0]  timestamp,
   input  logic [7:0]   ing_level,
   input  logic         cfg_scan_enable,
+  input  logic         cfg_unmatched_drop,
   input  logic [14:0]  cfg_timeout,
   input  logic         cfg_clear,
 
@@ -516,7 +517,8 @@
       update_key_write    <= select_key_write;
       update_record_read  <= select_record_read;
       update_record_write <= select_record_write;
-      update_record       <= select_record;
+      update_record       <= select_record
+                             && !(cfg_unmatched_drop && (select_status == STATUS_UNMATCHED));
       update_status       <= select_status;
       for (int way = 0; way < 4; way++) begin
         update_stored[way] <= stored_word[way][62:0];
@@ -538,7 +540,7 @@
       ev_request   <= !slot_phase && update_valid && update_insert;
       ev_answer    <= !slot_phase && update_valid && update_answer;
       ev_paired    <= !slot_phase && update_valid && update_record && (update_status == STATUS_PAIRED);
-      ev_unmatched <= !slot_phase && update_valid && update_record && (update_status == STATUS_UNMATCHED);
+      ev_unmatched <= !slot_phase && update_valid && (update_status == STATUS_UNMATCHED);
       ev_evicted   <= !slot_phase && update_valid && update_record
                       && ((update_status == STATUS_EVICTED) || (update_status == STATUS_REPLACED));
       ev_timeout   <= !slot_phase && update_valid && update_record && (update_status == STATUS_TIMEOUT);
