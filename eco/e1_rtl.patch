diff -ruN a/rtl/btq_csr.sv b/rtl/btq_csr.sv
--- a/rtl/btq_csr.sv
+++ b/rtl/btq_csr.sv
@@ -21,6 +21,8 @@
   output logic                     age_enable,
   output logic [16:0]              aging_period,
   output logic [NUM_TABLES-1:0]    alloc_off,
+  output logic                     age_now,
+  input  logic                     age_clear,
 
   input  logic [7:0]               live_count,
   input  logic [4:0]               upper_held,
@@ -56,7 +58,8 @@
   localparam logic [9:0] ADDR_RET_STRAY = 10'h00B;
   localparam logic [9:0] ADDR_DROPPED_BLOCKS = 10'h00C;
   localparam logic [9:0] ADDR_TABLE_CTRL = 10'h010;
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [9:0] ADDR_AGE_CMD = 10'h011;
+  localparam logic [3:0] REVISION = 4'd2;
 
   logic [9:0] word;
   logic       mapped;
@@ -64,16 +67,18 @@
   logic       write_ctrl;
   logic       write_period;
   logic       write_table_ctrl;
+  logic       write_age_cmd;
 
   assign word = req_addr[11:2];
-  assign mapped = (word <= ADDR_DROPPED_BLOCKS) || (word == ADDR_TABLE_CTRL);
-  assign writable = (word == ADDR_CTRL) || (word == ADDR_AGING_PERIOD) || (word == ADDR_TABLE_CTRL);
+  assign mapped = (word <= ADDR_DROPPED_BLOCKS) || (word == ADDR_TABLE_CTRL) || (word == ADDR_AGE_CMD);
+  assign writable = (word == ADDR_CTRL) || (word == ADDR_AGING_PERIOD) || (word == ADDR_TABLE_CTRL) || (word == ADDR_AGE_CMD);
 
   // Errors: unmapped, read-only, or tables still clearing
   assign rsp_error = !clear_done || !mapped || (req_write && !writable);
   assign write_ctrl = req_valid && req_write && !rsp_error && (word == ADDR_CTRL);
   assign write_period = req_valid && req_write && !rsp_error && (word == ADDR_AGING_PERIOD);
   assign write_table_ctrl = req_valid && req_write && !rsp_error && (word == ADDR_TABLE_CTRL);
+  assign write_age_cmd = req_valid && req_write && !rsp_error && (word == ADDR_AGE_CMD);
 
   // Writable registers
   always_ff @(posedge clk) begin
@@ -83,6 +88,7 @@
       age_enable <= 1'b1;
       aging_period <= 17'd65536;
       alloc_off <= '0;
+      age_now <= 1'b0;
     end else begin
       if (write_ctrl) begin
         train_enable <= req_wdata[0];
@@ -99,6 +105,13 @@
       if (write_table_ctrl) begin
         alloc_off <= req_wdata[NUM_TABLES-1:0];
       end
+
+      // A write of 1 wins over the clear in the cycle that a sweep starts
+      if (write_age_cmd && req_wdata[0]) begin
+        age_now <= 1'b1;
+      end else if (age_clear) begin
+        age_now <= 1'b0;
+      end
     end
   end
 
@@ -229,6 +242,7 @@
       ADDR_RET_STRAY:      read_value = ret_stray_counter;
       ADDR_DROPPED_BLOCKS: read_value = dropped_block_counter;
       ADDR_TABLE_CTRL:     read_value = {REVISION, 28'(alloc_off)};
+      ADDR_AGE_CMD:        read_value = {31'd0, age_now};
       default:             read_value = '0;
     endcase
   end
diff -ruN a/rtl/btq_train.sv b/rtl/btq_train.sv
--- a/rtl/btq_train.sv
+++ b/rtl/btq_train.sv
@@ -2,8 +2,9 @@
 // Completed blocks from retire wait in a two-entry input queue, are decoded one per cycle into
 // at most one request per table lane, and issue when every lane they need has credit for its
 // input queue. An aging sweep is a barrier in this stream: after the block that completes the
-// aging period, every tagged lane receives AGE requests for all 512 rows before the next block
-// issues. Requests leave from registers because they fan out to every lane.
+// aging period, or the first trained block to issue once software has asked for a sweep, every
+// tagged lane receives AGE requests for all 512 rows before the next block issues. Requests leave
+// from registers because they fan out to every lane.
 module btq_train #(
   parameter int NUM_TABLES = 7,
   parameter int LANE_QUEUE_DEPTH = 6
@@ -29,6 +30,7 @@
   input  logic [NUM_TABLES-1:0]     alloc_off,
   input  logic                      age_enable,
   input  logic [16:0]               aging_period,
+  input  logic                      age_now,
 
   output logic [NUM_TABLES:0]       req_valid,
   output logic [7:0]                req_base_row,
@@ -46,7 +48,8 @@
   output logic                      ev_trained,
   output logic                      ev_dropped_block,
   output logic                      ev_sweep,
-  output logic                      sweep_active
+  output logic                      sweep_active,
+  output logic                      age_clear
 );
 
   localparam int T = NUM_TABLES;
@@ -362,9 +365,13 @@
   logic        sweep_last;
 
   // The period less one is kept in a register so that the issue path holds a single compare
-  assign sweep_due = age_enable && (trained_count >= period_last);
+  assign sweep_due = (age_enable && (trained_count >= period_last)) || age_now;
   assign sweep_last = sweep_row == 9'd511;
 
+  // The software request is taken with the count as a trained block issues, not at decode, because
+  // a decoded block can wait through a whole sweep. Its clear is the cycle that the sweep starts.
+  assign age_clear = issue_block && decoded_trained && sweep_due;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       period_last <= 17'd65535;
diff -ruN a/rtl/oder_btq.sv b/rtl/oder_btq.sv
--- a/rtl/oder_btq.sv
+++ b/rtl/oder_btq.sv
@@ -190,6 +190,8 @@
   logic              age_enable;
   logic [16:0]       aging_period;
   logic [T-1:0]      alloc_off;
+  logic              age_now;
+  logic              age_clear;
   logic [T:0]        train_valid;
   logic [7:0]        train_base_row;
   logic              train_base_half;
@@ -230,6 +232,7 @@
     .age_enable       (age_enable),
     .aging_period     (aging_period),
     .alloc_off        (alloc_off),
+    .age_now          (age_now),
     .req_valid        (train_valid),
     .req_base_row     (train_base_row),
     .req_base_half    (train_base_half),
@@ -245,7 +248,8 @@
     .ev_trained       (ev_trained),
     .ev_dropped_block (ev_dropped_block),
     .ev_sweep         (ev_sweep),
-    .sweep_active     (sweep_active)
+    .sweep_active     (sweep_active),
+    .age_clear        (age_clear)
   );
 
   // Credit return register
@@ -407,6 +411,8 @@
     .age_enable       (age_enable),
     .aging_period     (aging_period),
     .alloc_off        (alloc_off),
+    .age_now          (age_now),
+    .age_clear        (age_clear),
     .live_count       (live_count),
     .upper_held       (upper_held),
     .sweep_active     (sweep_active),
