diff -ruN a/rtl/srm_lane.sv b/rtl/srm_lane.sv
--- a/rtl/srm_lane.sv
+++ b/rtl/srm_lane.sv
@@ -82,6 +82,11 @@
   logic        r_read;
   logic        r_follow;
   logic [69:0] r_word;
+  logic        r_queued;
+  logic        r_queue_entry;
+  logic [1:0]  bank_blocked;
+  logic        queue_hit;
+  logic        queue_hit_entry;
   logic        w_valid;
   logic [10:0] w_conn;
   logic        w_uncorrectable;
@@ -95,7 +100,7 @@
     .in_word      (in_word),
     .last_valid   (r_valid),
     .last_line    (r_word[68:60]),
-    .write_slot   ({w_valid && w_conn[2], w_valid && !w_conn[2]}),
+    .bank_blocked (bank_blocked),
     .issue        (issue),
     .issue_read   (issue_read),
     .issue_follow (issue_follow),
@@ -115,26 +120,54 @@
   always_ff @(posedge clk) begin
     r_follow <= issue_follow;
     r_word <= issue_word;
+    r_queued <= queue_hit;
+    r_queue_entry <= queue_hit_entry;
   end
 
   // BANKS
-  // A bank writes exactly four cycles after issue and reads only in cycles
-  // without a write; a poisoned line keeps its slot but is not written.
-  logic [255:0] write_data;
-  logic [1:0]   bank_read;
-  logic [1:0]   bank_write;
+  // A read takes its bank's port first. W's write waits in the write queue
+  // while its bank is read or still holds a queued write, and a read of a
+  // queued line takes the queued word in R. A poisoned line is not written.
+  logic [255:0]      write_data;
+  logic [1:0]        bank_read;
+  logic [1:0]        bank_write;
+  logic [1:0][7:0]   bank_line;
+  logic [1:0][255:0] bank_word;
   logic [1:0][255:0] bank_data;
+  logic [1:0][255:0] queue_word;
+  logic              queue_lookup_hit;
+
+  srm_lane_write_queue u_queue (
+    .clk          (clk),
+    .rst_n        (rst_n_q),
+    .scan_en      (scan_en),
+    .bank_read    (bank_read),
+    .write_valid  (w_valid && !w_uncorrectable),
+    .write_bank   (w_conn[2]),
+    .write_line   (w_conn[10:3]),
+    .write_word   (write_data),
+    .lookup_bank  (issue_word[60]),
+    .lookup_line  (issue_word[68:61]),
+    .bank_blocked (bank_blocked),
+    .hit          (queue_lookup_hit),
+    .hit_entry    (queue_hit_entry),
+    .bank_write   (bank_write),
+    .bank_line    (bank_line),
+    .bank_word    (bank_word),
+    .entry_word   (queue_word)
+  );
+
+  assign queue_hit = issue_read && queue_lookup_hit;
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_bank
     assign bank_read[bank] = issue_read && issue_word[60] == 1'(bank);
-    assign bank_write[bank] = w_valid && w_conn[2] == 1'(bank) && !w_uncorrectable;
 
     srm_lane_bank u_bank (
       .clk   (clk),
       .ce    (init_busy || bank_read[bank] || bank_write[bank]),
-      .we    (init_busy || bank_write[bank]),
-      .addr  (init_busy ? init_addr : bank_write[bank] ? w_conn[10:3] : issue_word[68:61]),
-      .wdata (write_data),
+      .we    (init_busy || !bank_read[bank] && bank_write[bank]),
+      .addr  (init_busy ? init_addr : bank_read[bank] ? issue_word[68:61] : bank_line[bank]),
+      .wdata (bank_word[bank]),
       .rdata (bank_data[bank])
     );
   end
@@ -154,7 +187,7 @@
   );
 
   always_ff @(posedge capture_clk)
-    captured <= bank_data[r_word[60]];
+    captured <= r_queued ? queue_word[r_queue_entry] : bank_data[r_word[60]];
 
   always_ff @(posedge clk) begin
     if (!rst_n_q)
@@ -384,9 +417,10 @@
     buffer_address <= w_conn[10:2];
   end
 
-  // The buffer forwards only in the cycle after its write, the one cycle in
-  // which a read of the line can miss that write. Held longer it would hide
-  // an error stored by the write, injected ones included.
+  // The buffer forwards only in the cycle after W, to the read issued just
+  // before that W. Later reads find the write in the bank or the write queue.
+  // Held longer it would hide an error stored by the write, injected ones
+  // included.
   always_ff @(posedge clk) begin
     if (!rst_n_q)
       buffer_valid <= 1'b0;
diff -ruN a/rtl/srm_lane_forward.sv b/rtl/srm_lane_forward.sv
--- a/rtl/srm_lane_forward.sv
+++ b/rtl/srm_lane_forward.sv
@@ -16,8 +16,8 @@
 );
 
   // The youngest older line of the connection wins. Ranges two apart meet
-  // in the write stage, three apart in the write buffer; from five apart
-  // the bank read already holds the write (four apart cannot read).
+  // in the write stage, three apart in the write buffer; from four apart
+  // the read holds the write, from the bank or the write queue.
   always_comb begin
     if (follow)
       line = merged_line;
diff -ruN a/rtl/srm_lane_issue.sv b/rtl/srm_lane_issue.sv
--- a/rtl/srm_lane_issue.sv
+++ b/rtl/srm_lane_issue.sv
@@ -8,7 +8,7 @@
   input  logic [69:0] in_word,
   input  logic        last_valid,    // a range was issued in the previous cycle
   input  logic [10:2] last_line,     // bank and line address of that range
-  input  logic [1:0]  write_slot,    // bank holds a write slot in this cycle
+  input  logic [1:0]  bank_blocked,  // a read would overfill the write queue
   output logic        issue,
   output logic        issue_read,
   output logic        issue_follow,
@@ -29,13 +29,13 @@
 
   // ISSUE
   // A range to the connection issued just before needs no read: the merge
-  // loop hands it the line, so it may take a cycle whose bank is writing.
+  // loop hands it the line, so it issues even while its bank is blocked.
   logic head_valid;
   logic bank_busy;
 
   assign head_valid = in_valid || !empty;
   assign issue_follow = last_valid && last_line == issue_word[68:60];
-  assign bank_busy = write_slot[issue_word[60]];
+  assign bank_busy = bank_blocked[issue_word[60]];
   assign issue = enable && head_valid && (issue_follow || !bank_busy);
   assign issue_read = issue && !issue_follow;
 
diff -ruN a/rtl/srm_lane_write_queue.sv b/rtl/srm_lane_write_queue.sv
--- a/rtl/srm_lane_write_queue.sv
+++ b/rtl/srm_lane_write_queue.sv
@@ -0,0 +1,119 @@
+// Write queue of a lane's two banks: W's writes that wait for their bank.
+module srm_lane_write_queue (
+  input  logic              clk,
+  input  logic              rst_n,
+  input  logic              scan_en,
+  input  logic [1:0]        bank_read,      // issue reads the bank in this cycle
+  input  logic              write_valid,    // W writes its line in this cycle
+  input  logic              write_bank,
+  input  logic [7:0]        write_line,
+  input  logic [255:0]      write_word,
+  input  logic              lookup_bank,    // bank and line that issue reads
+  input  logic [7:0]        lookup_line,
+  output logic [1:0]        bank_blocked,   // a read now would leave W's write no entry
+  output logic              hit,            // the newest copy of the line read is queued
+  output logic              hit_entry,
+  output logic [1:0]        bank_write,     // the bank has a write to make when not read
+  output logic [1:0][7:0]   bank_line,
+  output logic [1:0][255:0] bank_word,
+  output logic [1:0][255:0] entry_word
+);
+
+  logic [1:0]      valid;
+  logic [1:0]      bank;
+  logic [1:0][7:0] line;
+  logic            first;                   // the older entry while both are valid
+
+  // PER BANK
+  // A bank writes its older queued entry first, and W's write goes straight
+  // to the bank only while nothing of that bank is queued.
+  logic [1:0] queued;
+  logic [1:0] oldest;
+  logic [1:0] write_here;
+
+  for (genvar index = 0; index < 2; index++) begin : g_bank
+    logic in_entry0;
+    logic in_entry1;
+
+    assign in_entry0 = valid[0] && bank[0] == 1'(index);
+    assign in_entry1 = valid[1] && bank[1] == 1'(index);
+    assign queued[index] = in_entry0 || in_entry1;
+    assign oldest[index] = in_entry0 && in_entry1 ? first : in_entry1;
+    assign write_here[index] = write_valid && write_bank == 1'(index);
+
+    assign bank_blocked[index] = in_entry0 && in_entry1 && write_here[index];
+    assign bank_write[index] = queued[index] || write_here[index];
+    assign bank_line[index] = queued[index] ? line[oldest[index]] : write_line;
+    assign bank_word[index] = queued[index] ? entry_word[oldest[index]] : write_word;
+  end
+
+  // ENTRIES
+  logic [1:0] drained;
+  logic [1:0] stays;
+  logic [1:0] load;
+  logic       enter;
+  logic       slot;
+
+  for (genvar index = 0; index < 2; index++) begin : g_drain
+    assign drained[index] = valid[index] && !bank_read[bank[index]] && oldest[bank[index]] == 1'(index);
+    assign stays[index] = valid[index] && !drained[index];
+  end
+
+  assign enter = write_valid && (bank_read[write_bank] || queued[write_bank]);
+  assign slot = stays[0];
+  assign load = {enter && slot, enter && !slot};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      valid <= '0;
+      first <= 1'b0;
+    end else begin
+      valid <= stays | load;
+      if (enter)
+        first <= stays[!slot] ? !slot : slot;
+      else if (stays[0] != stays[1])
+        first <= stays[1];
+    end
+  end
+
+  for (genvar index = 0; index < 2; index++) begin : g_entry
+    logic         gated_clk;
+    logic         stored_bank;
+    logic [7:0]   stored_line;
+    logic [255:0] stored_word;
+
+    srm_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (load[index]),
+      .scan_en   (scan_en),
+      .gated_clk (gated_clk)
+    );
+
+    always_ff @(posedge gated_clk) begin
+      stored_bank <= write_bank;
+      stored_line <= write_line;
+      stored_word <= write_word;
+    end
+
+    assign bank[index] = stored_bank;
+    assign line[index] = stored_line;
+    assign entry_word[index] = stored_word;
+  end
+
+  // READ HIT
+  // W's write of the line read enters the queue in this cycle and is the
+  // newest copy; otherwise the newer of two queued copies wins. The entry
+  // stays until R captures it, because its bank is being read.
+  logic       write_match;
+  logic [1:0] match;
+
+  assign write_match = write_here[lookup_bank] && write_line == lookup_line;
+
+  for (genvar index = 0; index < 2; index++) begin : g_match
+    assign match[index] = valid[index] && bank[index] == lookup_bank && line[index] == lookup_line;
+  end
+
+  assign hit = write_match || match[0] || match[1];
+  assign hit_entry = write_match ? slot : match[0] && match[1] ? !first : match[1];
+
+endmodule
