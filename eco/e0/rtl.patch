diff -ruN a/rtl/srm_lane.sv b/rtl/srm_lane.sv
--- a/rtl/srm_lane.sv
+++ b/rtl/srm_lane.sv
@@ -163,12 +163,13 @@
     assign bank_read[bank] = issue_read && issue_word[60] == 1'(bank);
 
     srm_lane_bank u_bank (
-      .clk   (clk),
-      .ce    (init_busy || bank_read[bank] || bank_write[bank]),
-      .we    (init_busy || !bank_read[bank] && bank_write[bank]),
-      .addr  (init_busy ? init_addr : bank_read[bank] ? issue_word[68:61] : bank_line[bank]),
-      .wdata (bank_word[bank]),
-      .rdata (bank_data[bank])
+      .clk     (clk),
+      .scan_en (scan_en),
+      .ce      (init_busy || bank_read[bank] || bank_write[bank]),
+      .we      (init_busy || !bank_read[bank] && bank_write[bank]),
+      .addr    (init_busy ? init_addr : bank_read[bank] ? issue_word[68:61] : bank_line[bank]),
+      .wdata   (bank_word[bank]),
+      .rdata   (bank_data[bank])
     );
   end
 
diff -ruN a/rtl/srm_lane_bank.sv b/rtl/srm_lane_bank.sv
--- a/rtl/srm_lane_bank.sv
+++ b/rtl/srm_lane_bank.sv
@@ -1,6 +1,7 @@
 // One bank of 256 lines, two 128-bit macros side by side.
 module srm_lane_bank (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -10,7 +11,8 @@
 
   for (genvar word = 0; word < 2; word++) begin : g_macro
     srm_sram_256x128 u_sram (
-      .clk   (clk),
+      .clk     (clk),
+      .scan_en (scan_en),
       .ce    (ce),
       .we    (we),
       .addr  (addr),
diff -ruN a/rtl/srm_sram_256x128.sv b/rtl/srm_sram_256x128.sv
--- a/rtl/srm_sram_256x128.sv
+++ b/rtl/srm_sram_256x128.sv
@@ -1,6 +1,7 @@
 // Single-port 256x128 SRAM macro wrapper.
 module srm_sram_256x128 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -8,8 +9,19 @@
   output logic [127:0] rdata
 );
 
+  logic gated_clk;
+
+  // The macro draws its clock energy on every edge, whatever ce_in, so its clock runs only in cycles with the
+  // chip enable high (and every cycle in shift). ce_in stays connected, and with it low the macro holds.
+  srm_clock_gate u_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .scan_en   (scan_en),
+    .gated_clk (gated_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ruN a/rtl/srm_sram_256x32.sv b/rtl/srm_sram_256x32.sv
--- a/rtl/srm_sram_256x32.sv
+++ b/rtl/srm_sram_256x32.sv
@@ -1,6 +1,7 @@
 // Single-port 256x32 SRAM macro wrapper.
 module srm_sram_256x32 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -8,8 +9,19 @@
   output logic [31:0] rdata
 );
 
+  logic gated_clk;
+
+  // The macro draws its clock energy on every edge, whatever ce_in, so its clock runs only in cycles with the
+  // chip enable high (and every cycle in shift). ce_in stays connected, and with it low the macro holds.
+  srm_clock_gate u_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .scan_en   (scan_en),
+    .gated_clk (gated_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ruN a/rtl/srm_sram_256x64.sv b/rtl/srm_sram_256x64.sv
--- a/rtl/srm_sram_256x64.sv
+++ b/rtl/srm_sram_256x64.sv
@@ -1,6 +1,7 @@
 // Single-port 256x64 SRAM macro wrapper.
 module srm_sram_256x64 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -8,8 +9,19 @@
   output logic [63:0] rdata
 );
 
+  logic gated_clk;
+
+  // The macro draws its clock energy on every edge, whatever ce_in, so its clock runs only in cycles with the
+  // chip enable high (and every cycle in shift). ce_in stays connected, and with it low the macro holds.
+  srm_clock_gate u_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .scan_en   (scan_en),
+    .gated_clk (gated_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ruN a/rtl/srm_xlate.sv b/rtl/srm_xlate.sv
--- a/rtl/srm_xlate.sv
+++ b/rtl/srm_xlate.sv
@@ -138,6 +138,7 @@
   // APPEND PORT
   srm_xlate_append u_append (
     .clk               (clk),
+    .scan_en           (scan_en),
     .core_rst_n        (core_rst_n),
     .word_valid        (word_valid),
     .word              (word),
diff -ruN a/rtl/srm_xlate_append.sv b/rtl/srm_xlate_append.sv
--- a/rtl/srm_xlate_append.sv
+++ b/rtl/srm_xlate_append.sv
@@ -1,6 +1,7 @@
 // Append-port commands on the path words and segment rings.
 module srm_xlate_append (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        core_rst_n,
   input  logic        word_valid,
   input  logic [63:0] word,
@@ -90,7 +91,8 @@
   end
 
   srm_sram_256x32 u_path (
-    .clk   (clk),
+    .clk     (clk),
+    .scan_en (scan_en),
     .ce    (path_ce),
     .we    (path_we),
     .addr  (path_addr),
diff -ruN a/rtl/srm_xlate_store.sv b/rtl/srm_xlate_store.sv
--- a/rtl/srm_xlate_store.sv
+++ b/rtl/srm_xlate_store.sv
@@ -31,7 +31,8 @@
 
   for (genvar slot = 0; slot < 8; slot++) begin : g_slot
     srm_sram_256x64 u_ring (
-      .clk   (clk),
+      .clk     (clk),
+      .scan_en (scan_en),
       .ce    (init_busy | ring_read | ring_write_enable[slot]),
       .we    (init_busy | ring_write_enable[slot]),
       .addr  (addr),
