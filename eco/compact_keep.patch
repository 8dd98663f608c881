diff -ruN a/rtl/btq_apb.sv b/rtl/btq_apb.sv
--- a/rtl/btq_apb.sv
+++ b/rtl/btq_apb.sv
@@ -141,7 +141,7 @@
 
   // Core side
   logic core_side_rst_n;
-  logic start;
+  (* keep *) logic start;
 
   btq_sync #(.WIDTH(1)) u_sync_alive (
     .clk   (clk),
diff -ruN a/rtl/btq_csr.sv b/rtl/btq_csr.sv
--- a/rtl/btq_csr.sv
+++ b/rtl/btq_csr.sv
@@ -14,7 +14,7 @@
   input  logic [11:0]              req_addr,
   input  logic [31:0]              req_wdata,
   output logic [31:0]              rsp_rdata,
-  output logic                     rsp_error,
+  (* keep *) output logic                     rsp_error,
 
   output logic                     train_enable,
   output logic                     alloc_enable,
@@ -59,8 +59,8 @@
   localparam logic [3:0] REVISION = 4'd1;
 
   logic [9:0] word;
-  logic       mapped;
-  logic       writable;
+  (* keep *) logic       mapped;
+  (* keep *) logic       writable;
   logic       write_ctrl;
   logic       write_period;
   logic       write_table_ctrl;
@@ -211,7 +211,7 @@
   end
 
   // Read data
-  logic [31:0] read_value;
+  (* keep *) logic [31:0] read_value;
 
   always_comb begin
     case (word)
diff -ruN a/rtl/btq_train.sv b/rtl/btq_train.sv
--- a/rtl/btq_train.sv
+++ b/rtl/btq_train.sv
@@ -284,7 +284,7 @@
   logic [CREDIT_W-1:0] credit_count [0:T];
   logic [T:0]          credit_available;
   logic                block_stall;
-  logic                issue_block;
+  (* keep *) logic                issue_block;
   logic                issue_age;
 
   assign pop = queue_valid0 && (!decoded_valid || issue_block);
@@ -358,7 +358,7 @@
   logic [16:0] trained_count;
   logic [16:0] period_last;
   logic [8:0]  sweep_row;
-  logic        sweep_due;
+  (* keep *) logic        sweep_due;
   logic        sweep_last;
 
   // The period less one is kept in a register so that the issue path holds a single compare
diff -ruN a/rtl/oder_btq.sv b/rtl/oder_btq.sv
--- a/rtl/oder_btq.sv
+++ b/rtl/oder_btq.sv
@@ -61,7 +61,7 @@
   assign scan_out = '0;
 
   // Reset synchronizers
-  logic core_rst_n;
+  (* keep *) logic core_rst_n;
   logic apb_domain_rst_n;
 
   btq_reset_sync u_core_reset (
