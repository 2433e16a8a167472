--- a/tb/srm_tb.sv
+++ b/tb/srm_tb.sv
@@ -936,6 +936,100 @@
     for (int round = 0; round < 4; round++) latency_probes();
     require(board.idle_blocks >= 36, "idle blocks");
     $display("latency: %0d idle blocks, longest %0d cycles", board.idle_blocks, board.max_idle_latency);
+    lane_rate_cases();
+  endtask
+
+  // LANE RATE
+  // Lane 3 takes ranges of two connections on one line, one in each bank, at one block a cycle in
+  // three orders. Open connection empties both lines before each order, so every range covers new
+  // packets.
+  localparam bit [10:0] RATE_CONN_A   = 11'd267;         // lane 3, line 33, bank 0
+  localparam bit [10:0] RATE_CONN_B   = 11'd271;         // lane 3, line 33, bank 1
+  localparam bit [31:0] RATE_CSN_A    = 32'h0001_0000;
+  localparam bit [31:0] RATE_CSN_B    = 32'h0002_0000;
+  localparam int        RATE_PACKETS  = 31;
+
+  // A stream may lose one cycle for each split block, and two more once for its start from an idle
+  // pipeline. The allowance does not grow with the stream, so a lane that loses a cycle every few
+  // ranges fails.
+  localparam int        RATE_START_CYCLES = 2;
+
+  task automatic rate_reopen();
+    send_seg(traffic.open_conn(RATE_CONN_A, RATE_CSN_A));
+    send_seg(traffic.open_conn(RATE_CONN_B, RATE_CSN_B));
+    wait_drain();
+  endtask
+
+  // One packet of the segment of the given age
+  function automatic bit [63:0] packet_block(bit [7:0] path, int age, int packet);
+    return traffic.block_ages(path, age, age, packet, RATE_PACKETS - 1 - packet);
+  endfunction
+
+  // Offers the blocks back to back with upd_ready high and counts the cycles that sack_ready held
+  // them back
+  task automatic rate_stream(string name, string order, bit [63:0] blocks[$]);
+    longint allowed;
+    real    rate;
+
+    lost_cycles      = 0;
+    measured_blocks  = 0;
+    measured_splits  = 0;
+    measured_appends = 0;
+    measure = 1;
+    foreach (blocks[i]) send_block(blocks[i]);
+    while (sack_queue.size() > 0) @(posedge clk);
+    measure = 0;
+    wait_drain();
+
+    allowed = measured_splits + RATE_START_CYCLES;
+    rate = real'(measured_blocks) / real'(measured_blocks + lost_cycles);
+    $display("lane rate %s: %0d blocks, %0d split, %0d cycles not taken, %0d allowed", order, measured_blocks,
+             measured_splits, lost_cycles, allowed);
+    $display("FIGURE lane_rate_%s %.3f", name, rate);
+    if (measured_blocks != blocks.size())
+      fail($sformatf("lane rate %s: %0d of %0d blocks measured", order, measured_blocks, blocks.size()));
+    if (lost_cycles > allowed)
+      fail($sformatf("lane rate %s: %.3f blocks a cycle, %0d cycles not taken for %0d blocks, at most %0d allowed",
+                     order, rate, lost_cycles, measured_blocks, allowed));
+  endtask
+
+  task automatic lane_rate_cases();
+    bit [63:0] blocks[$];
+
+    // eight segments of each connection on paths 10 and 11, of both in turn on path 12
+    send_seg(traffic.open_path(10, 24'h100000));
+    send_seg(traffic.open_path(11, 24'h200000));
+    send_seg(traffic.open_path(12, 24'h300000));
+    send_seg(traffic.open_conn(RATE_CONN_A, RATE_CSN_A));
+    send_seg(traffic.open_conn(RATE_CONN_B, RATE_CSN_B));
+    for (int i = 0; i < SLOTS; i++) send_seg(traffic.append(10, RATE_CONN_A, RATE_PACKETS));
+    for (int i = 0; i < SLOTS; i++) send_seg(traffic.append(11, RATE_CONN_B, RATE_PACKETS));
+    for (int i = 0; i < SLOTS; i++) send_seg(traffic.append(12, i % 2 == 0 ? RATE_CONN_A : RATE_CONN_B, RATE_PACKETS));
+    wait_drain();
+
+    // A B A B: the banks in turn, every packet of both connections in order
+    for (int packet = 0; packet < SLOTS * RATE_PACKETS; packet++)
+      for (int path = 10; path <= 11; path++)
+        blocks.push_back(packet_block(8'(path), SLOTS - 1 - packet / RATE_PACKETS, packet % RATE_PACKETS));
+    rate_stream("single", "A B A B", blocks);
+
+    // A A B B: the second range of each pair follows the first without a read
+    rate_reopen();
+    blocks.delete();
+    for (int pair = 0; pair < SLOTS * RATE_PACKETS; pair += 2)
+      for (int path = 10; path <= 11; path++)
+        for (int packet = pair; packet < pair + 2; packet++)
+          blocks.push_back(packet_block(8'(path), SLOTS - 1 - packet / RATE_PACKETS, packet % RATE_PACKETS));
+    rate_stream("pairs", "A A B B", blocks);
+
+    // Split blocks from the end of a segment of A into the next segment, of B. Each pass reaches
+    // one packet further into both, so both ranges cover a new packet.
+    rate_reopen();
+    blocks.delete();
+    for (int packets = 1; packets <= RATE_PACKETS; packets++)
+      for (int age = SLOTS - 1; age > 0; age -= 2)
+        blocks.push_back(traffic.block_ages(12, age, age - 1, RATE_PACKETS - packets, RATE_PACKETS - packets));
+    rate_stream("split", "split blocks", blocks);
   endtask
 
   // BACK-PRESSURE
