--- a/tb/srm_tb.sv
+++ b/tb/srm_tb.sv
@@ -711,6 +711,169 @@
     for (int round = 0; round < 4; round++) latency_probes();
     require(board.idle_blocks >= 36, "idle blocks");
     $display("latency: %0d idle blocks, longest %0d cycles", board.idle_blocks, board.max_idle_latency);
+    lane_rate_cases();
+    queued_line_cases();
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
+  endtask
+
+  // QUEUED LINE
+  // Two writes of one line wait in lane 3's write queue while reads of three other lines of bank 0
+  // hold the bank's port through a cycle in which the write stage is idle. A read of the line in that
+  // state must take the newer entry, and the bank must write the older entry first.
+  localparam bit [10:0] QUEUE_CONN_LINE     = RATE_CONN_A;                   // lane 3, line 33, bank 0
+  localparam bit [10:0] QUEUE_CONN_READS[3] = '{11'd259, 11'd275, 11'd283};  // lane 3, bank 0, lines 32, 34, 35
+  localparam bit [10:0] QUEUE_CONN_OTHER    = 11'd264;                       // lane 0
+  localparam bit [7:0]  QUEUE_PATH          = 8'd13;
+  localparam int        QUEUE_ROUNDS        = 4;
+
+  // Block of the lane 0 connection, which leaves lane 3 idle for a cycle
+  function automatic bit [63:0] queue_other_block(ref int packet);
+    packet = (packet + 1) % RATE_PACKETS;
+    return packet_block(QUEUE_PATH, 0, packet);
+  endfunction
+
+  // Lane 3 sees the line twice, two idle cycles and the three reads, then the line once more if asked
+  function automatic void queued_line_round(ref bit [63:0] blocks[$], ref int line_packet, ref int other_packet,
+                                            input int read_packet, input bit read_again);
+    repeat (2) blocks.push_back(packet_block(QUEUE_PATH, 4, line_packet++));
+    repeat (2) blocks.push_back(queue_other_block(other_packet));
+    for (int age = 3; age >= 1; age--) blocks.push_back(packet_block(QUEUE_PATH, age, read_packet));
+    if (read_again) blocks.push_back(packet_block(QUEUE_PATH, 4, line_packet++));
+  endfunction
+
+  // Offers the blocks back to back, which the rounds need for their timing at lane 3. Blocks of lane 0
+  // go first to take the cycles that a start from an idle pipeline may lose.
+  task automatic queued_line_stream(bit [63:0] blocks[$], ref int other_packet);
+    lost_cycles = 0;
+    measure = 1;
+    repeat (RATE_START_CYCLES + 2) send_block(queue_other_block(other_packet));
+    foreach (blocks[i]) send_block(blocks[i]);
+    while (sack_queue.size() > 0) @(posedge clk);
+    measure = 0;
+    wait_drain();
+    require(lost_cycles <= longint'(RATE_START_CYCLES), "queued line blocks back to back");
+  endtask
+
+  task automatic queued_line_cases();
+    bit [63:0] blocks[$];
+    int        line_packet = 0;
+    int        other_packet = 0;
+
+    // segments by age: lane 0 (0), the three reads (1 to 3), the queued line (4)
+    send_seg(traffic.open_path(QUEUE_PATH, 24'h400000));
+    send_seg(traffic.open_conn(QUEUE_CONN_LINE, RATE_CSN_A));
+    foreach (QUEUE_CONN_READS[i]) send_seg(traffic.open_conn(QUEUE_CONN_READS[i], RATE_CSN_B));
+    send_seg(traffic.open_conn(QUEUE_CONN_OTHER, RATE_CSN_B));
+    send_seg(traffic.append(QUEUE_PATH, QUEUE_CONN_LINE, RATE_PACKETS));
+    foreach (QUEUE_CONN_READS[i]) send_seg(traffic.append(QUEUE_PATH, QUEUE_CONN_READS[i], RATE_PACKETS));
+    send_seg(traffic.append(QUEUE_PATH, QUEUE_CONN_OTHER, RATE_PACKETS));
+    wait_drain();
+
+    // read of the line while both entries wait, each round four lane 0 blocks apart
+    for (int round = 0; round < QUEUE_ROUNDS; round++) begin
+      queued_line_round(blocks, line_packet, other_packet, round, 1);
+      repeat (4) blocks.push_back(queue_other_block(other_packet));
+    end
+    queued_line_stream(blocks, other_packet);
+
+    // both entries drain with the bank idle, and a later block reads the line from the bank
+    blocks.delete();
+    queued_line_round(blocks, line_packet, other_packet, QUEUE_ROUNDS, 0);
+    queued_line_stream(blocks, other_packet);
+    send_block(packet_block(QUEUE_PATH, 4, line_packet++));
+    wait_drain();
   endtask
 
   // BACK-PRESSURE
