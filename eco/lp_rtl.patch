diff -ru a/rtl/btq_lane.sv b/rtl/btq_lane.sv
--- a/rtl/btq_lane.sv
+++ b/rtl/btq_lane.sv
@@ -161,6 +161,7 @@
   if (BASE != 0) begin : gen_bank
     btq_sram_base u_bank0 (
       .clk          (clk),
+      .scan_en      (scan_en),
       .chip_enable  (bank_enable[0]),
       .write_enable (bank_write[0]),
       .address      (bank_address[0]),
@@ -170,6 +171,7 @@
 
     btq_sram_base u_bank1 (
       .clk          (clk),
+      .scan_en      (scan_en),
       .chip_enable  (bank_enable[1]),
       .write_enable (bank_write[1]),
       .address      (bank_address[1]),
@@ -179,6 +181,7 @@
   end else begin : gen_bank
     btq_sram_tagged u_bank0 (
       .clk          (clk),
+      .scan_en      (scan_en),
       .chip_enable  (bank_enable[0]),
       .write_enable (bank_write[0]),
       .address      (bank_address[0]),
@@ -188,6 +191,7 @@
 
     btq_sram_tagged u_bank1 (
       .clk          (clk),
+      .scan_en      (scan_en),
       .chip_enable  (bank_enable[1]),
       .write_enable (bank_write[1]),
       .address      (bank_address[1]),
diff -ru a/rtl/btq_mdq.sv b/rtl/btq_mdq.sv
--- a/rtl/btq_mdq.sv
+++ b/rtl/btq_mdq.sv
@@ -347,6 +347,7 @@
 
   btq_sram_queue u_word [3:0] (
     .clk           (clk),
+    .scan_en       (scan_en),
     .write_enable  (write_enable),
     .write_address (in_write.id[6:0]),
     .write_data    (write_word),
diff -ru a/rtl/btq_sram_base.sv b/rtl/btq_sram_base.sv
--- a/rtl/btq_sram_base.sv
+++ b/rtl/btq_sram_base.sv
@@ -1,6 +1,7 @@
 // Base table bank, 128 rows of 64 bits, single port
 module btq_sram_base (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        chip_enable,
   input  logic        write_enable,
   input  logic [6:0]  address,
@@ -8,8 +9,26 @@
   output logic [63:0] read_data
 );
 
+  logic gated_clk;
+
+  // Macro clock, pulsed only in cycles that read or write
+  btq_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
+  // Gating check: with scan_en low, the gated clock pulses in a cycle exactly when the enable was
+  // high before that cycle's rising edge. The enable comes from registers, so its value at the
+  // falling edge is the one that the next rising edge takes.
+  assert property (@(negedge clk) disable iff (scan_en) chip_enable |=> gated_clk)
+    else $error("gated_clk missed a rising edge with chip_enable high");
+  assert property (@(negedge clk) disable iff (scan_en) !chip_enable |=> !gated_clk)
+    else $error("gated_clk rose with chip_enable low");
+
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
diff -ru a/rtl/btq_sram_queue.sv b/rtl/btq_sram_queue.sv
--- a/rtl/btq_sram_queue.sv
+++ b/rtl/btq_sram_queue.sv
@@ -1,6 +1,7 @@
 // Metadata queue word, 128 entries of 64 bits, one write and one read port
 module btq_sram_queue (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        write_enable,
   input  logic [6:0]  write_address,
   input  logic [63:0] write_data,
@@ -9,13 +10,44 @@
   output logic [63:0] read_data
 );
 
+  logic write_clk;
+  logic read_clk;
+
+  // Port clocks, each pulsed only in cycles that use its port
+  btq_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
+  btq_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  // Gating check: with scan_en low, the gated clock pulses in a cycle exactly when the enable was
+  // high before that cycle's rising edge. The enable comes from registers, so its value at the
+  // falling edge is the one that the next rising edge takes.
+  assert property (@(negedge clk) disable iff (scan_en) write_enable |=> write_clk)
+    else $error("write_clk missed a rising edge with write_enable high");
+  assert property (@(negedge clk) disable iff (scan_en) !write_enable |=> !write_clk)
+    else $error("write_clk rose with write_enable low");
+
+  assert property (@(negedge clk) disable iff (scan_en) read_enable |=> read_clk)
+    else $error("read_clk missed a rising edge with read_enable high");
+  assert property (@(negedge clk) disable iff (scan_en) !read_enable |=> !read_clk)
+    else $error("read_clk rose with read_enable low");
+
   fakeregfile_128x64 u_macro (
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data)
diff -ru a/rtl/btq_sram_tagged.sv b/rtl/btq_sram_tagged.sv
--- a/rtl/btq_sram_tagged.sv
+++ b/rtl/btq_sram_tagged.sv
@@ -1,6 +1,7 @@
 // Tagged table bank, 256 rows of 64 bits, single port
 module btq_sram_tagged (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        chip_enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
@@ -8,8 +9,26 @@
   output logic [63:0] read_data
 );
 
+  logic gated_clk;
+
+  // Macro clock, pulsed only in cycles that read or write
+  btq_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
+  // Gating check: with scan_en low, the gated clock pulses in a cycle exactly when the enable was
+  // high before that cycle's rising edge. The enable comes from registers, so its value at the
+  // falling edge is the one that the next rising edge takes.
+  assert property (@(negedge clk) disable iff (scan_en) chip_enable |=> gated_clk)
+    else $error("gated_clk missed a rising edge with chip_enable high");
+  assert property (@(negedge clk) disable iff (scan_en) !chip_enable |=> !gated_clk)
+    else $error("gated_clk rose with chip_enable low");
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
