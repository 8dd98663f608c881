diff --git a/rtl/btq_csr.sv b/rtl/btq_csr.sv
index a9fb79b..ea68ad2 100644
--- a/rtl/btq_csr.sv
+++ b/rtl/btq_csr.sv
@@ -20,6 +20,7 @@ module btq_csr #(
   output logic                     alloc_enable,
   output logic                     age_enable,
   output logic [16:0]              aging_period,
+  output logic [NUM_TABLES-1:0]    alloc_off,
 
   input  logic [7:0]               live_count,
   input  logic [4:0]               upper_held,
@@ -54,21 +55,25 @@ module btq_csr #(
   localparam logic [9:0] ADDR_RET_SKIPPED = 10'h00A;
   localparam logic [9:0] ADDR_RET_STRAY = 10'h00B;
   localparam logic [9:0] ADDR_DROPPED_BLOCKS = 10'h00C;
+  localparam logic [9:0] ADDR_TABLE_CTRL = 10'h010;
+  localparam logic [3:0] REVISION = 4'd1;
 
   logic [9:0] word;
   logic       mapped;
   logic       writable;
   logic       write_ctrl;
   logic       write_period;
+  logic       write_table_ctrl;
 
   assign word = req_addr[11:2];
-  assign mapped = word <= ADDR_DROPPED_BLOCKS;
-  assign writable = (word == ADDR_CTRL) || (word == ADDR_AGING_PERIOD);
+  assign mapped = (word <= ADDR_DROPPED_BLOCKS) || (word == ADDR_TABLE_CTRL);
+  assign writable = (word == ADDR_CTRL) || (word == ADDR_AGING_PERIOD) || (word == ADDR_TABLE_CTRL);
 
   // Errors: unmapped, read-only, or tables still clearing
   assign rsp_error = !clear_done || !mapped || (req_write && !writable);
   assign write_ctrl = req_valid && req_write && !rsp_error && (word == ADDR_CTRL);
   assign write_period = req_valid && req_write && !rsp_error && (word == ADDR_AGING_PERIOD);
+  assign write_table_ctrl = req_valid && req_write && !rsp_error && (word == ADDR_TABLE_CTRL);
 
   // Writable registers
   always_ff @(posedge clk) begin
@@ -77,6 +82,7 @@ module btq_csr #(
       alloc_enable <= 1'b1;
       age_enable <= 1'b1;
       aging_period <= 17'd65536;
+      alloc_off <= '0;
     end else begin
       if (write_ctrl) begin
         train_enable <= req_wdata[0];
@@ -90,6 +96,9 @@ module btq_csr #(
           aging_period <= req_wdata[16:0];
         end
       end
+      if (write_table_ctrl) begin
+        alloc_off <= req_wdata[NUM_TABLES-1:0];
+      end
     end
   end
 
@@ -219,6 +228,7 @@ module btq_csr #(
       ADDR_RET_SKIPPED:    read_value = ret_skipped_counter;
       ADDR_RET_STRAY:      read_value = ret_stray_counter;
       ADDR_DROPPED_BLOCKS: read_value = dropped_block_counter;
+      ADDR_TABLE_CTRL:     read_value = {REVISION, 28'(alloc_off)};
       default:             read_value = '0;
     endcase
   end
diff --git a/rtl/btq_train.sv b/rtl/btq_train.sv
index d042344..1252218 100644
--- a/rtl/btq_train.sv
+++ b/rtl/btq_train.sv
@@ -26,6 +26,7 @@ module btq_train #(
 
   input  logic                      train_enable,
   input  logic                      alloc_enable,
+  input  logic [NUM_TABLES-1:0]     alloc_off,
   input  logic                      age_enable,
   input  logic [16:0]               aging_period,
 
@@ -199,7 +200,7 @@ module btq_train #(
 
   always_comb begin
     for (int t = 1; t <= T; t++) begin
-      candidate[t] = (3'(t) > mis_prov) && head.uzero[4*(t-1) + int'(mis_group)];
+      candidate[t] = (3'(t) > mis_prov) && head.uzero[4*(t-1) + int'(mis_group)] && !alloc_off[t-1];
     end
   end
 
diff --git a/rtl/oder_btq.sv b/rtl/oder_btq.sv
index b1838fa..b730892 100644
--- a/rtl/oder_btq.sv
+++ b/rtl/oder_btq.sv
@@ -189,6 +189,7 @@ module oder_btq #(
   logic              alloc_enable;
   logic              age_enable;
   logic [16:0]       aging_period;
+  logic [T-1:0]      alloc_off;
   logic [T:0]        train_valid;
   logic [7:0]        train_base_row;
   logic              train_base_half;
@@ -228,6 +229,7 @@ module oder_btq #(
     .alloc_enable     (alloc_enable),
     .age_enable       (age_enable),
     .aging_period     (aging_period),
+    .alloc_off        (alloc_off),
     .req_valid        (train_valid),
     .req_base_row     (train_base_row),
     .req_base_half    (train_base_half),
@@ -404,6 +406,7 @@ module oder_btq #(
     .alloc_enable     (alloc_enable),
     .age_enable       (age_enable),
     .aging_period     (aging_period),
+    .alloc_off        (alloc_off),
     .live_count       (live_count),
     .upper_held       (upper_held),
     .sweep_active     (sweep_active),
