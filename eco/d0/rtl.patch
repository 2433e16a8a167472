diff -ruN a/rtl/srm_top.sv b/rtl/srm_top.sv
--- a/rtl/srm_top.sv
+++ b/rtl/srm_top.sv
@@ -280,6 +280,8 @@
   logic        init_done;
   logic        inject_done;
   logic        clear_request;
+  logic        clear_ecc_write;
+  logic [31:0] ecc_error;
   logic        inject_request;
   logic        inject_double;
   logic [7:0]  inject_bit;
@@ -332,7 +334,9 @@
     .init_done      (init_done),
     .inject_done    (inject_done),
     .counters       (counters),
+    .ecc_error      (ecc_error),
     .clear_request  (clear_request),
+    .clear_ecc_write (clear_ecc_write),
     .inject_request (inject_request),
     .inject_double  (inject_double),
     .inject_bit     (inject_bit),
@@ -367,6 +371,10 @@
   // Order follows the register map from SACK_BLOCKS to ECC_UNCORRECTABLE.
   logic        update_transfer;
   logic [13:0] events;
+  // verilator lint_off UNUSEDSIGNAL
+  // Only the ECC_UNCORRECTABLE event register is read outside the counters.
+  logic [13:0] events_seen;
+  // verilator lint_on UNUSEDSIGNAL
 
   assign update_transfer = upd_valid && upd_ready;
   assign events = {
@@ -389,7 +397,20 @@
     .scan_en  (scan_en),
     .clear    (clear_counters),
     .event_in (events),
+    .seen     (events_seen),
     .value    (counters)
   );
 
+  // ECC ERROR REPORT
+  // The counters' registered ECC_UNCORRECTABLE event and the connection that the same edge registers belong to
+  // the same transfer.
+  srm_top_ecc_error u_ecc_error (
+    .clk         (clk),
+    .rst_n       (core_reset_n),
+    .poisoned    (events_seen[13]),
+    .upd_conn    (upd_data[95:85]),
+    .clear_write (clear_ecc_write),
+    .ecc_error   (ecc_error)
+  );
+
 endmodule
diff -ruN a/rtl/srm_top_counters.sv b/rtl/srm_top_counters.sv
--- a/rtl/srm_top_counters.sv
+++ b/rtl/srm_top_counters.sv
@@ -7,6 +7,7 @@
   input  logic                  scan_en,
   input  logic                  clear,
   input  logic [COUNT-1:0]      event_in,
+  output logic [COUNT-1:0]      seen,
   output logic [COUNT-1:0][31:0] value
 );
 
@@ -16,6 +17,8 @@
   always_ff @(posedge clk)
     event_seen <= event_in;
 
+  assign seen = event_seen;
+
   // COUNTERS
   for (genvar i = 0; i < COUNT; i++) begin : g_counter
     logic counter_clk;
diff -ruN a/rtl/srm_top_ecc_error.sv b/rtl/srm_top_ecc_error.sv
--- a/rtl/srm_top_ecc_error.sv
+++ b/rtl/srm_top_ecc_error.sv
@@ -0,0 +1,57 @@
+// ECC_ERROR register of the core clock domain: the connection of the first update with ecc_uncorrectable that
+// is transferred after core reset or the last clear.
+module srm_top_ecc_error (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        poisoned,
+  input  logic [10:0] upd_conn,
+  input  logic        clear_write,
+  output logic [31:0] ecc_error
+);
+
+  // CONNECTION OF THE TRANSFER
+  // The output stage loads its next entry at the transfer edge, so the connection is taken at that edge,
+  // together with the event register that feeds poisoned.
+  logic [10:0] conn_seen;
+
+  always_ff @(posedge clk)
+    conn_seen <= upd_conn;
+
+  // CLEAR
+  // The write holds clear_write for one axi_clk cycle, two core edges. The clear acts at the second, the edge
+  // at which the write's s_axi_bvalid rises.
+  logic clear_first;
+  logic clear;
+
+  always_ff @(posedge clk)
+    clear_first <= clear_write;
+
+  assign clear = clear_write && clear_first;
+
+  // REPORT
+  // A capture at the edge of a clear wins.
+  logic        valid;
+  logic        other;
+  logic [10:0] conn;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      valid <= 1'b0;
+      other <= 1'b0;
+      conn <= '0;
+    end else if (poisoned && (!valid || clear)) begin
+      valid <= 1'b1;
+      other <= 1'b0;
+      conn <= conn_seen;
+    end else if (clear) begin
+      valid <= 1'b0;
+      other <= 1'b0;
+      conn <= '0;
+    end else if (poisoned && conn_seen != conn) begin
+      other <= 1'b1;
+    end
+  end
+
+  assign ecc_error = {valid, other, 19'h0, conn};
+
+endmodule
diff -ruN a/rtl/srm_top_registers.sv b/rtl/srm_top_registers.sv
--- a/rtl/srm_top_registers.sv
+++ b/rtl/srm_top_registers.sv
@@ -7,7 +7,7 @@
   input  logic                  write_enable,
   input  logic [9:0]            write_word,
   // verilator lint_off UNUSEDSIGNAL
-  // No field lies above bit 20, so the top data bits and strobe are unused.
+  // No writable field lies above bit 20, so the top data bits and strobe are unused.
   input  logic [31:0]           write_data,
   input  logic [3:0]            write_strobe,
   // verilator lint_on UNUSEDSIGNAL
@@ -18,24 +18,27 @@
   input  logic                  init_done,
   input  logic                  inject_done,
   input  logic [13:0][31:0]     counters,
+  input  logic [31:0]           ecc_error,
   output logic                  clear_request,
+  output logic                  clear_ecc_write,
   output logic                  inject_request,
   output logic                  inject_double,
   output logic [7:0]            inject_bit,
   output logic [10:0]           inject_conn
 );
 
-  localparam logic [31:0] ID = 32'h5352_4D01;
+  localparam logic [31:0] ID = 32'h5352_4D02;
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_CONTROL = 10'h001;
   localparam logic [9:0] WORD_STATUS = 10'h002;
   localparam logic [9:0] WORD_ECC_INJECT = 10'h003;
+  localparam logic [9:0] WORD_ECC_ERROR = 10'h004;
   localparam logic [9:0] WORD_COUNTERS = 10'h040;
   localparam int COUNTERS = 14;
 
   // ADDRESS DECODE
   function automatic logic mapped(input logic [9:0] word);
-    return word[9:2] == 8'h00 || (word >= WORD_COUNTERS && word < WORD_COUNTERS + 10'(COUNTERS));
+    return word[9:2] == 8'h00 || word == WORD_ECC_ERROR || (word >= WORD_COUNTERS && word < WORD_COUNTERS + 10'(COUNTERS));
   endfunction
 
   logic control_write;
@@ -55,6 +58,9 @@
       clear_request <= control_write && write_strobe[0] && write_data[0];
   end
 
+  // The core domain takes the clear of ECC_ERROR from the write itself, at the edge at which s_axi_bvalid rises
+  assign clear_ecc_write = control_write && write_strobe[0] && write_data[1];
+
   // ECC_INJECT
   // The arm bit reaches the lanes as inject_request, a four-phase handshake
   // with the selected lane's done level: the request rises only while done
@@ -102,6 +108,8 @@
         WORD_STATUS[1:0]:     read_data = status;
         WORD_ECC_INJECT[1:0]: read_data = ecc_inject;
       endcase
+    end else if (read_word == WORD_ECC_ERROR) begin
+      read_data = ecc_error;
     end else if (mapped(read_word)) begin
       for (int i = 0; i < COUNTERS; i++) begin
         if (read_word[3:0] == 4'(i))
