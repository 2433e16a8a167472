diff -ruN a/tb/srm_tb.sv b/tb/srm_tb.sv
--- a/tb/srm_tb.sv
+++ b/tb/srm_tb.sv
@@ -20,7 +20,7 @@
   localparam bit [11:0] REG_ECC_INJECT = 12'h00C;
   localparam bit [11:0] REG_ECC_ERROR  = 12'h010;
   localparam bit [11:0] REG_COUNTERS   = 12'h100;
-  localparam bit [31:0] ID_VALUE       = 32'h5352_4D02;
+  localparam bit [31:0] ID_VALUE       = 32'h5352_4D03;
   localparam bit [31:0] CLEAR_ECC_ERROR = 32'h0000_0002;   // CONTROL[1]
 
   // CLOCKS AND RESETS
@@ -696,6 +696,7 @@
     for (int i = 0; i < COUNTERS; i++)
       check_reg(REG_COUNTERS + 12'(4 * i), model.counter[i], counter_name(i));
     check_ecc_error("ECC_ERROR");
+    check_status(1, 0, "with the counters");
   endtask
 
   task automatic check_ecc_error(string what);
@@ -706,6 +707,36 @@
       fail($sformatf("register %03h %s reads %h, expected %s", REG_ECC_ERROR, what, data, expected));
   endtask
 
+  // STATUS, with the valid bit of ECC_ERROR in bit 2
+  function automatic bit [31:0] status_value(bit init_done, bit armed, bit valid);
+    return {24'h0, 4'(model.ranges), 1'b0, valid, armed, init_done};
+  endfunction
+
+  // Keeps the expected ECC_ERROR values whose valid bit a read of STATUS shows
+  function automatic bit ecc_valid_read(bit valid);
+    bit [31:0] values[$] = ecc_error_others;
+    bit [31:0] kept[$];
+    values.push_front(ecc_error);
+    foreach (values[i]) if (values[i][31] == valid) kept.push_back(values[i]);
+    if (kept.size() == 0) return 0;
+    ecc_error = kept.pop_front();
+    ecc_error_others = kept;
+    return 1;
+  endfunction
+
+  function automatic bit status_matches(logic [31:0] data, bit init_done, bit armed);
+    return data === status_value(init_done, armed, data[2]) && ecc_valid_read(data[2]);
+  endfunction
+
+  task automatic check_status(bit init_done, bit armed, string what);
+    logic [31:0] data;
+    string       expected = ecc_error_text();
+    axi_read(REG_STATUS, data);
+    if (!status_matches(data, init_done, armed))
+      fail($sformatf("STATUS %s reads %h, expected %h with bit 2 from ECC_ERROR %s", what, data,
+                     status_value(init_done, armed, ecc_error[31]), expected));
+  endtask
+
   task automatic clear_counters();
     axi_write(REG_CONTROL, 1);
     wait_cycles(8);
@@ -1515,6 +1546,8 @@
     axi_write(REG_ECC_INJECT, {11'h0, conn, 8'(bit_index), double_bit, 1'b1});
     axi_read(REG_STATUS, value);
     if (value[1] !== 1'b1) fail("STATUS.inj_armed low after arming");
+    if (!status_matches(value, 1, 1))
+      fail($sformatf("STATUS %h after arming, ECC_ERROR %s", value, ecc_error_text()));
     wait_cycles(16);
     model.inject_next_write(conn, double_bit);
   endtask
@@ -1529,6 +1562,8 @@
     if (value[0] !== 1'b0) fail("ECC_INJECT.arm not cleared after the injection");
     axi_read(REG_STATUS, value);
     if (value[1] !== 1'b0) fail("STATUS.inj_armed high after the injection");
+    if (!status_matches(value, 1, 0))
+      fail($sformatf("STATUS %h after the injection, ECC_ERROR %s", value, ecc_error_text()));
   endtask
 
   // One injection into a connection of its own path; its neighbour line flushes the bank's write buffer
@@ -1604,9 +1639,18 @@
   // ECC_ERROR
   // Checks the bench's own expectation against the case's, then reads the register
   task automatic expect_ecc_error(bit [31:0] expected, string what);
+    logic [31:0] status;
+    logic [31:0] data;
     if (ecc_error !== expected || ecc_error_others.size() > 0)
       fail($sformatf("%s: the bench expects ECC_ERROR %s, the case %h", what, ecc_error_text(), expected));
-    check_reg(REG_ECC_ERROR, expected, what);
+    axi_read(REG_STATUS, status);
+    if (status !== status_value(1, 0, expected[31]))
+      fail($sformatf("%s: STATUS reads %h, expected %h", what, status, status_value(1, 0, expected[31])));
+    axi_read(REG_ECC_ERROR, data);
+    if (data !== expected)
+      fail($sformatf("register %03h %s reads %h, expected %h", REG_ECC_ERROR, what, data, expected));
+    if (status[2] !== data[31])
+      fail($sformatf("%s: STATUS[2] %b, then ECC_ERROR[31] %b", what, status[2], data[31]));
   endtask
 
   task automatic clear_ecc_error();
@@ -1879,6 +1923,102 @@
     require(board.status_seen[ST_ECC_CORRECTED] == 8 + 256 + 1, "ecc_corrected");
     require(board.status_seen[ST_ECC_UNCORRECTABLE] == 16 + 2, "ecc_uncorrectable");
     ecc_error_cases();
+    status_cases();
+  endtask
+
+  // A STATUS read whose response rready holds back while ECC_ERROR changes: by a capture at offset
+  // edges after the read's address transfer, or with by_clear by a clear that starts at that offset.
+  // The read data must keep the value sampled at the read.
+  task automatic held_status_read(bit [7:0] path, int offset, bit by_clear, bit [31:0] expected, string what);
+    bit [63:0]   blocks[$];
+    logic [31:0] data;
+    longint      taken;
+    longint      change;
+
+    if (by_clear) begin
+      fork
+        begin
+          axi_read(REG_STATUS, data, OKAY, 0, 6);
+          taken = cycle;
+        end
+        begin
+          wait_cycles(offset);
+          axi_write(REG_CONTROL, CLEAR_ECC_ERROR);
+        end
+      join
+      change = response_edge;
+    end else begin
+      blocks.push_back(traffic.block_ages(path, 0, 0));
+      hold(blocks);
+      release_length = 1;
+      watch_offset = offset;
+      watch_event = 2;
+      axi_read(REG_STATUS, data, OKAY, 0, 6);
+      taken = cycle;
+      if (release_edge < 0) begin
+        fail($sformatf("%s: read address edge not found", what));
+        release_edge = cycle + 2;
+      end
+      while (cycle <= release_edge) @(posedge clk);
+      hold_updates = 0;
+      wait_drain();
+      if (last_poison_edge != release_edge)
+        fail($sformatf("%s: poisoned update transferred at edge %0d, expected at %0d", what, last_poison_edge,
+                       release_edge));
+      change = release_edge + 1;
+    end
+    if (change <= read_address_edge + 2 || taken <= change)
+      fail($sformatf("%s: ECC_ERROR changed at edge %0d, not while the read data from edge %0d waited until %0d",
+                     what, change, read_address_edge + 2, taken));
+    if (data !== expected) fail($sformatf("%s: STATUS reads %h, expected %h", what, data, expected));
+  endtask
+
+  // STATUS[2] beside the other STATUS bits, its read timing, and read data held by rready
+  task automatic status_cases();
+    bit [10:0]   conn = random_conn();
+    bit [7:0]    path = 8'd204;
+    bit [31:0]   only = {1'b1, 20'h0, conn};
+    logic [31:0] data;
+
+    poison_line(conn, path);
+    check_status(1, 0, "poisoned line, no update yet");
+    axi_write(REG_ECC_INJECT, {11'h0, neighbour_line(conn), 8'd0, 1'b0, 1'b1});
+    check_status(1, 1, "injection armed");
+    send_block(traffic.block_ages(path, 0, 0));
+    wait_drain();
+    check_status(1, 1, "injection armed, update captured");
+    axi_write(REG_ECC_INJECT, 0);
+    expect_ecc_error(only, "update captured, injection withdrawn");
+
+    // the same read timing as ECC_ERROR, against a transfer and against a clear
+    clear_ecc_error();
+    read_around(path, REG_STATUS, 0, status_value(1, 0, 1), "STATUS, transfer at the read's address edge");
+    clear_ecc_error();
+    read_around(path, REG_STATUS, 1, status_value(1, 0, 0), "STATUS, transfer one edge after the address edge");
+    expect_ecc_error(only, "after the late transfer");
+    for (int delay = 0; delay < 2; delay++) begin
+      fork
+        axi_write(REG_CONTROL, CLEAR_ECC_ERROR);
+        axi_read(REG_STATUS, data, OKAY, delay);
+      join
+      require(read_address_edge == response_edge - 2 + 2 * delay, "STATUS read beside the clear");
+      if (data !== status_value(1, 0, delay == 0))
+        fail($sformatf("STATUS read %0d edges from the clear's response reads %h", read_address_edge - response_edge,
+                       data));
+      expect_ecc_error(0, "after the STATUS read beside the clear");
+      send_block(traffic.block_ages(path, 0, 0));
+      wait_drain();
+    end
+
+    // read data held while valid rises, then while it falls
+    clear_ecc_error();
+    held_status_read(path, 4, 0, status_value(1, 0, 0), "held STATUS read, capture");
+    expect_ecc_error(only, "after the held read with a capture");
+    held_status_read(path, 2, 1, status_value(1, 0, 1), "held STATUS read, clear");
+    expect_ecc_error(0, "after the held read with a clear");
+
+    send_seg(traffic.open_conn(conn, traffic.sent[conn]));
+    wait_drain();
   endtask
 
   // RESETS
@@ -1904,6 +2044,8 @@
     check_reg(REG_ECC_INJECT, 0, "ECC_INJECT");
     axi_read(REG_STATUS, status);
     if (status[1] !== 1'b0 || status[7:4] !== 4'(model.ranges)) fail($sformatf("STATUS %h after reset", status));
+    if (!status_matches(status, status[0], 0))
+      fail($sformatf("STATUS %h after reset, ECC_ERROR %s", status, ecc_error_text()));
   endtask
 
   task automatic test_reset_core();
@@ -1934,6 +2076,7 @@
       // AXI while the core initialises
       axi_read(REG_STATUS, value);
       if (value[0] !== 1'b0) fail("STATUS.init_done high during initialisation");
+      if (!status_matches(value, 0, phase == 3)) fail($sformatf("STATUS %h during initialisation", value));
       check_reg(REG_COUNTERS, 0, "SACK_BLOCKS during initialisation");
       check_reg(REG_COUNTERS + 12'h1C, 0, "UPDATES during initialisation");
 
@@ -1947,6 +2090,7 @@
       wait_drain();
       axi_read(REG_STATUS, value);
       if (value[0] !== 1'b1) fail("STATUS.init_done low after initialisation");
+      if (!status_matches(value, 1, phase == 3)) fail($sformatf("STATUS %h after initialisation", value));
       if (phase == 3) begin
         if (value[1] !== 1'b1) fail("ECC injection not armed after the core reset");
         send_seg(traffic.open_path(10, 0));
@@ -1972,6 +2116,7 @@
     wait_drain();
     expect_ecc_error({1'b1, 20'h0, idle_conn}, "before the core reset");
     reset_core(8);
+    check_status(0, 0, "first read after the core reset");
     check_reg(REG_ECC_ERROR, 0, "ECC_ERROR during initialisation");
     wait_core_up();
     expect_ecc_error(0, "after the core reset");
@@ -2033,6 +2178,7 @@
     if (offset == 0 ? data !== existing && data !== 0 :
         offset == 1 ? data !== recorded && data !== 0 : data !== recorded)
       fail($sformatf("%s: ECC_ERROR reads %h after the capture edge", what, data));
+    check_status(0, 0, {what, ", after it"});
     check_reg(REG_ECC_ERROR, 0, {what, ", during initialisation"});
     wait_core_up();
     expect_ecc_error(0, what);
@@ -2218,6 +2364,20 @@
       wait_drain();
       check_counters();
     end
+
+    // ECC_ERROR and STATUS[2] through both resets
+    poison_line(11'h3A5, 30);
+    send_block(traffic.block_ages(30, 0, 0));
+    wait_drain();
+    expect_ecc_error({1'b1, 20'h0, 11'h3A5}, "before both resets");
+    fork
+      reset_core(8);
+      reset_axi(1);
+    join
+    check_status(0, 0, "first read after both resets");
+    check_reg(REG_ECC_ERROR, 0, "ECC_ERROR after both resets");
+    wait_core_up();
+    expect_ecc_error(0, "after both resets");
   endtask
 
   // AXI REGISTERS
