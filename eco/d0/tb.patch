diff -ruN a/tb/srm_tb.sv b/tb/srm_tb.sv
--- a/tb/srm_tb.sv
+++ b/tb/srm_tb.sv
@@ -18,8 +18,10 @@
   localparam bit [11:0] REG_CONTROL    = 12'h004;
   localparam bit [11:0] REG_STATUS     = 12'h008;
   localparam bit [11:0] REG_ECC_INJECT = 12'h00C;
+  localparam bit [11:0] REG_ECC_ERROR  = 12'h010;
   localparam bit [11:0] REG_COUNTERS   = 12'h100;
-  localparam bit [31:0] ID_VALUE       = 32'h5352_4D01;
+  localparam bit [31:0] ID_VALUE       = 32'h5352_4D02;
+  localparam bit [31:0] CLEAR_ECC_ERROR = 32'h0000_0002;   // CONTROL[1]
 
   // CLOCKS AND RESETS
   real  period_ns;
@@ -196,6 +198,39 @@
   int            block_after_append;
   longint        last_seg_edge;
 
+  // ECC_ERROR as expected from the updates transferred, the clears and the core resets
+  bit [31:0]     ecc_error;
+  bit [31:0]     ecc_error_others[$]; // other values allowed after axi_rst_n cut short a clearing write
+  longint        poison_edges[$];   // recent uncorrectable transfers
+  bit [10:0]     poison_conns[$];
+  longint        last_poison_edge;
+  longint        taken_edges[$];    // recent update transfers
+  bit [95:0]     taken_words[$];
+  bit [11:0]     written_addr;      // the write in progress, as the monitor saw its channels
+  bit [31:0]     written_data;
+  bit [3:0]      written_strb;
+  bit            written_addr_taken;
+  bit            written_data_taken;
+  bit            bvalid_before;
+  longint        response_edge;     // clk edge at which s_axi_bvalid last rose
+  longint        read_address_edge; // clk edge of the last read address transfer
+  longint        core_reset_edge;   // first edge of the last core reset
+  longint        reset_take_edge;   // update transfer at that edge
+  int            cut_one_channel;   // clearing writes cut short after one transfer, and after both
+  int            cut_both_channels;
+
+  // upd_ready held low and raised for release_length edges from release_edge. With watch_event set
+  // the driver finds that edge one edge ahead from the AXI channels: 1 for the edge at which the
+  // write's s_axi_bvalid rises, 2 for the read's address transfer, plus watch_offset.
+  bit            hold_updates;
+  longint        release_edge;
+  int            release_length;
+  int            watch_event;
+  int            watch_offset;
+  bit            watch_addr_taken;
+  bit            watch_data_taken;
+  longint        event_edge;
+
   initial begin
     model   = new();
     board   = new(model);
@@ -239,8 +274,99 @@
     same_edge_pairs    = 0;
     block_after_append = 0;
     background_on      = 0;
+    ecc_error          = 0;
+    last_poison_edge   = -1;
+    written_addr_taken = 0;
+    written_data_taken = 0;
+    bvalid_before      = 0;
+    response_edge      = -1;
+    read_address_edge  = -1;
+    core_reset_edge    = -1;
+    reset_take_edge    = -1;
+    cut_one_channel    = 0;
+    cut_both_channels  = 0;
+    hold_updates       = 0;
+    release_edge       = -1;
+    release_length     = 0;
+    watch_event        = 0;
+    watch_offset       = 0;
+    event_edge         = -1;
   end
 
+  // ECC_ERROR MODEL
+  function automatic bit [31:0] ecc_error_after(bit [31:0] value, bit [10:0] conn);
+    if (!value[31]) return {1'b1, 1'b0, 19'h0, conn};
+    if (value[10:0] != conn) value[30] = 1'b1;
+    return value;
+  endfunction
+
+  function automatic void update_taken(bit [95:0] word);
+    taken_edges.push_back(cycle);
+    taken_words.push_back(word);
+    if (taken_edges.size() > 8) begin
+      void'(taken_edges.pop_front());
+      void'(taken_words.pop_front());
+    end
+    if (!word[ST_ECC_UNCORRECTABLE]) return;
+    ecc_error = ecc_error_after(ecc_error, word[95:85]);
+    foreach (ecc_error_others[i]) ecc_error_others[i] = ecc_error_after(ecc_error_others[i], word[95:85]);
+    last_poison_edge = cycle;
+    poison_edges.push_back(cycle);
+    poison_conns.push_back(word[95:85]);
+    if (poison_edges.size() > 8) begin
+      void'(poison_edges.pop_front());
+      void'(poison_conns.pop_front());
+    end
+  endfunction
+
+  function automatic bit clearing_write();
+    return written_addr[11:2] == REG_CONTROL[11:2] && written_strb[0] && written_data[1];
+  endfunction
+
+  // A clear at edge B keeps the captures of transfers at B - 1 and later, which land at B or after it
+  function automatic bit [31:0] cleared_at(longint clear_edge);
+    bit [31:0] value = 0;
+    foreach (poison_edges[i])
+      if (poison_edges[i] >= clear_edge - 1) value = ecc_error_after(value, poison_conns[i]);
+    return value;
+  endfunction
+
+  function automatic void write_response(longint rise);
+    response_edge = rise;
+    if (written_addr_taken && written_data_taken && clearing_write()) begin
+      ecc_error = cleared_at(rise);
+      ecc_error_others.delete();
+    end
+    written_addr_taken = 0;
+    written_data_taken = 0;
+  endfunction
+
+  // A clearing write that axi_rst_n cuts short leaves ECC_ERROR as if the clear acted at the first
+  // edge that samples the reset, or as if the write was never made
+  function automatic void write_cut(longint reset_edge);
+    bit [31:0] uncut = ecc_error;
+    if (written_addr_taken && written_data_taken) cut_both_channels++;
+    else cut_one_channel++;
+    ecc_error = cleared_at(reset_edge);
+    if (uncut != ecc_error) ecc_error_others.push_back(uncut);
+  endfunction
+
+  // Keeps the expected value that a read of ECC_ERROR shows, and returns 0 when it is none of them
+  function automatic bit ecc_error_read(bit [31:0] data);
+    bit matched = data == ecc_error;
+    foreach (ecc_error_others[i]) matched |= data == ecc_error_others[i];
+    if (!matched) return 0;
+    ecc_error = data;
+    ecc_error_others.delete();
+    return 1;
+  endfunction
+
+  function automatic string ecc_error_text();
+    string text = $sformatf("%h", ecc_error);
+    foreach (ecc_error_others[i]) text = {text, $sformatf(" or %h", ecc_error_others[i])};
+    return text;
+  endfunction
+
   // MONITOR AND CHECKS
   // Runs at the sample strobe, so it sees every pin as the coming clk edge will
   always @(posedge sample) begin
@@ -266,11 +392,17 @@
     if (rst_n !== 1'b1) begin
       if (rst_sampled === 1'b1) begin
         if (upd_take) void'(board.update(upd_data, cycle, 1));
+        core_reset_edge = cycle;
+        reset_take_edge = upd_take ? cycle : -1;
         board.core_reset();
         traffic.core_reset();
       end
       init_count = 0;
       core_up = 0;
+      ecc_error = 0;
+      ecc_error_others.delete();
+      poison_edges.delete();
+      poison_conns.delete();
     end else begin
       if (init_count < INIT_CYCLES + 1000) init_count++;
       if (sack_ready === 1'b1) core_up = 1;
@@ -291,7 +423,10 @@
         if (measure) measured_appends++;
       end
       if (measure && sack_valid && !sack_take) lost_cycles++;
-      if (upd_take) void'(board.update(upd_data, cycle, 0));
+      if (upd_take) begin
+        void'(board.update(upd_data, cycle, 0));
+        update_taken(upd_data);
+      end
     end
 
     upd_stalled = rst_n === 1'b1 && upd_valid === 1'b1 && !upd_ready;
@@ -312,6 +447,32 @@
         fail($sformatf("unknown AXI output at cycle %0d", cycle));
       axi_rst_sampled = axi_rst_n;
       if (axi_rst_n === 1'b0) axi_reset_seen = 1;
+
+      // writes as they take effect
+      if (s_axi_bvalid === 1'b1 && !bvalid_before) write_response(cycle - 2);
+      if (axi_rst_n !== 1'b1) begin
+        // The channel not yet taken still shows its part of the write
+        if (!written_addr_taken) written_addr = s_axi_awaddr;
+        if (!written_data_taken) begin
+          written_data = s_axi_wdata;
+          written_strb = s_axi_wstrb;
+        end
+        if ((written_addr_taken || written_data_taken) && clearing_write()) write_cut(cycle);
+        written_addr_taken = 0;
+        written_data_taken = 0;
+      end else begin
+        if (s_axi_awvalid && s_axi_awready === 1'b1) begin
+          written_addr = s_axi_awaddr;
+          written_addr_taken = 1;
+        end
+        if (s_axi_wvalid && s_axi_wready === 1'b1) begin
+          written_data = s_axi_wdata;
+          written_strb = s_axi_wstrb;
+          written_data_taken = 1;
+        end
+        if (s_axi_arvalid && s_axi_arready === 1'b1) read_address_edge = cycle;
+      end
+      bvalid_before = s_axi_bvalid === 1'b1;
     end
   end
 
@@ -372,7 +533,10 @@
     seg_data   = seg_data_next;
 
     // update port back-pressure
-    if (ready_percent >= 100) begin
+    if (hold_updates) begin
+      if (watch_event != 0 && !axi_clk) watch_axi();
+      upd_ready = release_edge >= 0 && cycle + 1 >= release_edge && cycle + 1 < release_edge + release_length;
+    end else if (ready_percent >= 100) begin
       upd_ready = 1;
     end else begin
       if (ready_run == 0) begin
@@ -384,6 +548,26 @@
     end
   end
 
+  // Runs at the falling clk edge before an axi_clk edge, when the channels for that edge are final
+  function automatic void watch_axi();
+    longint next_edge = cycle + 1;
+    bit     addr_now = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
+    bit     data_now = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
+    if (watch_event == 1 && (addr_now || data_now) && (addr_now || watch_addr_taken) &&
+        (data_now || watch_data_taken)) begin
+      event_edge = next_edge + 2;   // s_axi_bvalid rises one axi_clk cycle after the later transfer
+      release_edge = event_edge + watch_offset;
+      watch_event = 0;
+    end
+    if (watch_event == 2 && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
+      event_edge = next_edge;
+      release_edge = next_edge + watch_offset;
+      watch_event = 0;
+    end
+    watch_addr_taken |= addr_now;
+    watch_data_taken |= data_now;
+  endfunction
+
   // WATCHDOG
   initial begin
     wait (cycle >= WATCHDOG_CYCLES);
@@ -507,10 +691,19 @@
     return names[index];
   endfunction
 
-  // Reads every event counter; the core must be drained
+  // Reads every event counter and ECC_ERROR; the core must be drained
   task automatic check_counters();
     for (int i = 0; i < COUNTERS; i++)
       check_reg(REG_COUNTERS + 12'(4 * i), model.counter[i], counter_name(i));
+    check_ecc_error("ECC_ERROR");
+  endtask
+
+  task automatic check_ecc_error(string what);
+    logic [31:0] data;
+    string       expected = ecc_error_text();
+    axi_read(REG_ECC_ERROR, data);
+    if (!ecc_error_read(data))
+      fail($sformatf("register %03h %s reads %h, expected %s", REG_ECC_ERROR, what, data, expected));
   endtask
 
   task automatic clear_counters();
@@ -525,6 +718,7 @@
     do @(posedge clk); while (rst_n !== 1'b1 || axi_rst_n !== 1'b1);
     wait_core_up();
     check_reg(REG_ID, ID_VALUE, "ID");
+    check_reg(REG_ECC_ERROR, 0, "ECC_ERROR after reset");
     axi_read(REG_STATUS, status);
     if (status[7:4] < 6 || status[7:4] > 8) fail($sformatf("STATUS.RANGES %0d outside 6..8", status[7:4]));
     model.ranges = int'(status[7:4]);
@@ -1407,6 +1601,274 @@
     end
   endtask
 
+  // ECC_ERROR
+  // Checks the bench's own expectation against the case's, then reads the register
+  task automatic expect_ecc_error(bit [31:0] expected, string what);
+    if (ecc_error !== expected || ecc_error_others.size() > 0)
+      fail($sformatf("%s: the bench expects ECC_ERROR %s, the case %h", what, ecc_error_text(), expected));
+    check_reg(REG_ECC_ERROR, expected, what);
+  endtask
+
+  task automatic clear_ecc_error();
+    axi_write(REG_CONTROL, CLEAR_ECC_ERROR);
+    check_reg(REG_CONTROL, 0, "CONTROL after clear_ecc_error");
+    expect_ecc_error(0, "cleared");
+  endtask
+
+  // Stores a double error in the line of conn, so that every later range of conn is reported
+  // uncorrectable until it is opened again
+  task automatic poison_line(bit [10:0] conn, bit [7:0] path);
+    send_seg(traffic.open_path(path, 24'($urandom)));
+    send_seg(traffic.open_conn(conn, $urandom));
+    for (int i = 0; i < 4; i++) send_seg(traffic.append(path, conn, 3));
+    wait_drain();
+    ecc_inject(conn, 2 * $urandom_range(0, 127), 1);
+    send_block(traffic.block_ages(path, 3, 3));
+    wait_drain();
+    ecc_wait_done();
+  endtask
+
+  // Sends blocks whose updates then wait at the port, upd_ready low
+  task automatic hold(bit [63:0] blocks[$]);
+    release_edge = -1;
+    watch_event = 0;
+    hold_updates = 1;
+    foreach (blocks[i]) send_block(blocks[i]);
+    wait_ports();
+    wait_cycles(30);
+    if (upd_valid !== 1'b1) fail("no update waiting at the port");
+  endtask
+
+  task automatic release_updates(longint first, int length);
+    release_length = length;
+    release_edge = first;
+    while (cycle < first + length) @(posedge clk);
+    hold_updates = 0;
+    wait_drain();
+  endtask
+
+  // Two updates transferred at consecutive edges
+  task automatic back_to_back(bit [7:0] first_path, bit [7:0] second_path, bit [31:0] expected, string what);
+    bit [63:0] blocks[$];
+    longint    first;
+    bit [10:0] first_conn = model.ring[first_path][traffic.slot_of(first_path, 0)].conn;
+    bit [10:0] second_conn = model.ring[second_path][traffic.slot_of(second_path, 0)].conn;
+    blocks.push_back(traffic.block_ages(first_path, 0, 0));
+    blocks.push_back(traffic.block_ages(second_path, 0, 0));
+    hold(blocks);
+    first = cycle + 2;
+    release_updates(first, 2);
+    if (taken_edges.size() < 2 || taken_edges[taken_edges.size() - 2] != first ||
+        taken_edges[taken_edges.size() - 1] != first + 1 ||
+        taken_words[taken_words.size() - 2][95:85] != first_conn ||
+        taken_words[taken_words.size() - 1][95:85] != second_conn)
+      fail($sformatf("%s: updates of %03h and %03h not transferred at edges %0d and %0d", what, first_conn,
+                     second_conn, first, first + 1));
+    expect_ecc_error(expected, what);
+    clear_ecc_error();
+  endtask
+
+  // A clear whose response rises clear_offset edges after the transfer of a held poisoned update
+  task automatic clear_around(bit [7:0] path, int clear_offset, bit [31:0] expected, string what);
+    bit [63:0] blocks[$];
+    blocks.push_back(traffic.block_ages(path, 0, 0));
+    hold(blocks);
+    release_length = 1;
+    watch_offset = -clear_offset;
+    watch_addr_taken = 0;
+    watch_data_taken = 0;
+    watch_event = 1;
+    axi_write(REG_CONTROL, CLEAR_ECC_ERROR);
+    if (release_edge < 0) begin
+      fail($sformatf("%s: write response edge not found", what));
+      release_edge = cycle + 2;
+    end
+    while (cycle <= release_edge) @(posedge clk);
+    if (response_edge != event_edge)
+      fail($sformatf("%s: s_axi_bvalid rose at edge %0d, expected at %0d", what, response_edge, event_edge));
+    hold_updates = 0;
+    wait_drain();
+    if (last_poison_edge != release_edge)
+      fail($sformatf("%s: poisoned update transferred at edge %0d, expected at %0d", what, last_poison_edge,
+                     release_edge));
+    expect_ecc_error(expected, what);
+  endtask
+
+  // A read whose address transfer is offset edges before the transfer of a held poisoned update
+  task automatic read_around(bit [7:0] path, bit [11:0] addr, int offset, bit [31:0] expected, string what);
+    bit [63:0]   blocks[$];
+    logic [31:0] data;
+    blocks.push_back(traffic.block_ages(path, 0, 0));
+    hold(blocks);
+    release_length = 1;
+    watch_offset = offset;
+    watch_event = 2;
+    axi_read(addr, data);
+    if (release_edge < 0) begin
+      fail($sformatf("%s: read address edge not found", what));
+      release_edge = cycle + 2;
+    end
+    while (cycle <= release_edge) @(posedge clk);
+    hold_updates = 0;
+    wait_drain();
+    if (last_poison_edge != release_edge)
+      fail($sformatf("%s: poisoned update transferred at edge %0d, expected at %0d", what, last_poison_edge,
+                     release_edge));
+    if (data !== expected) fail($sformatf("%s: register %03h reads %h, expected %h", what, addr, data, expected));
+  endtask
+
+  // The connection of the first uncorrectable update after a clear, and whether others followed. The
+  // lines of a and b share a lane, so their updates leave in order, and d differs from a in every bit.
+  task automatic ecc_error_cases();
+    bit [10:0] a = random_conn();
+    bit [10:0] b = a ^ 11'h004;
+    bit [10:0] n = neighbour_line(a);
+    bit [10:0] d = ~a;
+    bit [7:0]  path_a = 8'd200;
+    bit [7:0]  path_b = 8'd201;
+    bit [7:0]  path_n = 8'd202;
+    bit [7:0]  path_d = 8'd203;
+    bit [31:0] only_a = {1'b1, 20'h0, a};
+    bit [31:0] only_d = {1'b1, 20'h0, d};
+    bit [31:0] a_and_others = {2'b11, 19'h0, a};
+    int        updates;
+
+    // what the earlier cases left
+    check_counters();
+    require(ecc_error[31] && ecc_error[30], "uncorrectable updates of several connections");
+    clear_ecc_error();
+
+    send_seg(traffic.open_path(path_n, 24'($urandom)));
+    send_seg(traffic.open_conn(n, $urandom));
+    for (int i = 0; i < 4; i++) send_seg(traffic.append(path_n, n, 3));
+    poison_line(a, path_a);
+    poison_line(b, path_b);
+    poison_line(d, path_d);
+    expect_ecc_error(0, "errors stored, none reported");
+
+    // first capture, the same connection again, a clean update, other connections
+    send_block(traffic.block_ages(path_a, 0, 0));
+    wait_drain();
+    expect_ecc_error(only_a, "first uncorrectable update");
+    send_block(traffic.block_ages(path_a, 1, 0));
+    wait_drain();
+    expect_ecc_error(only_a, "same connection again");
+    send_block(traffic.block_ages(path_n, 0, 0));
+    wait_drain();
+    expect_ecc_error(only_a, "clean update");
+    send_block(traffic.block_ages(path_d, 0, 0));
+    wait_drain();
+    expect_ecc_error(a_and_others, "another connection");
+    send_block(traffic.block_ages(path_a, 2, 2));
+    send_block(traffic.block_ages(path_b, 0, 0));
+    wait_drain();
+    expect_ecc_error(a_and_others, "more connections");
+
+    // writes that leave it: the register itself, CONTROL[1] without its strobe or at 0, ECC_INJECT[1],
+    // clear_counters alone
+    axi_write(REG_ECC_ERROR, 32'hFFFF_FFFF);
+    axi_write(REG_ECC_ERROR, 0);
+    axi_write(REG_CONTROL, CLEAR_ECC_ERROR, 4'b1110);
+    axi_write(REG_CONTROL, 0);
+    axi_write(REG_ECC_INJECT, {11'h0, a, 8'h0, 1'b1, 1'b0});
+    axi_write(REG_ECC_INJECT, 0);
+    clear_counters();
+    check_counters();
+    expect_ecc_error(a_and_others, "writes that do not clear");
+    check_reg(12'h012, a_and_others, "ECC_ERROR at 0x012");
+
+    // both clears in one write
+    axi_write(REG_CONTROL, 32'h0000_0003);
+    wait_cycles(8);
+    model.clear_counters();
+    check_counters();
+    expect_ecc_error(0, "cleared with the counters");
+
+    send_block(traffic.block_ages(path_d, 1, 1));
+    wait_drain();
+    send_block(traffic.block_ages(path_a, 0, 0));
+    wait_drain();
+    expect_ecc_error({2'b11, 19'h0, d}, "other lane first");
+    clear_ecc_error();
+
+    // back to back, so the neighbour's word follows the poisoned one at the next edge
+    back_to_back(path_a, path_n, only_a, "poisoned, then clean");
+    back_to_back(path_n, path_a, only_a, "clean, then poisoned");
+    back_to_back(path_a, path_b, a_and_others, "poisoned, then another poisoned connection");
+    back_to_back(path_b, path_a, {2'b11, 19'h0, b}, "poisoned, then another poisoned connection, reversed");
+    back_to_back(path_a, path_a, only_a, "one connection twice");
+
+    // A clear at the transfer edge or before it acts before the capture one edge later and leaves it.
+    // At the capture's edge the capture wins, and after it the clear removes it.
+    for (int offset = -2; offset <= 2; offset++) begin
+      clear_around(path_a, offset, offset <= 1 ? only_a : 0, $sformatf("clear %0d edges from the transfer", offset));
+      clear_ecc_error();
+    end
+    for (int offset = -2; offset <= 2; offset++) begin
+      send_block(traffic.block_ages(path_d, 0, 0));
+      wait_drain();
+      send_block(traffic.block_ages(path_b, 0, 0));
+      wait_drain();
+      expect_ecc_error({2'b11, 19'h0, d}, "captured before the clear");
+      clear_around(path_a, offset, offset <= 1 ? only_a : 0,
+                   $sformatf("clear %0d edges from the transfer, register set", offset));
+      clear_ecc_error();
+    end
+
+    // A read shows the clear when the clear's s_axi_bvalid rose at or before the read's address transfer,
+    // and not when that transfer came one axi_clk cycle earlier
+    for (int delay = 0; delay < 2; delay++) begin
+      logic [31:0] data;
+      send_block(traffic.block_ages(path_a, 0, 0));
+      wait_drain();
+      fork
+        axi_write(REG_CONTROL, CLEAR_ECC_ERROR);
+        axi_read(REG_ECC_ERROR, data, OKAY, delay);
+      join
+      require(read_address_edge == response_edge - 2 + 2 * delay, "read address transfer beside the clear");
+      if (data !== (delay == 0 ? only_a : 0))
+        fail($sformatf("read %0d edges from the clear's response reads %h", read_address_edge - response_edge, data));
+      expect_ecc_error(0, "after the read beside the clear");
+    end
+
+    // A read returns the register one clk edge after its address transfer, so it shows a transfer at
+    // that edge and not one at the next. UPDATES has the same timing.
+    read_around(path_a, REG_ECC_ERROR, 0, only_a, "transfer at the read's address edge");
+    clear_ecc_error();
+    read_around(path_a, REG_ECC_ERROR, 1, 0, "transfer one edge after the read's address edge");
+    expect_ecc_error(only_a, "read after the late transfer");
+    clear_ecc_error();
+    updates = int'(model.counter[CNT_UPDATES]);
+    read_around(path_a, REG_COUNTERS + 12'h1C, 0, updates + 1, "UPDATES, transfer at the address edge");
+    read_around(path_a, REG_COUNTERS + 12'h1C, 1, updates + 1, "UPDATES, transfer one edge later");
+    clear_ecc_error();
+
+    // a poisoned update that waits at the port while software reopens the connection and clears the
+    // register is captured when it leaves
+    send_block(traffic.block_ages(path_d, 0, 0));
+    wait_drain();
+    begin
+      bit [63:0] blocks[$];
+      blocks.push_back(traffic.block_ages(path_a, 0, 0));
+      hold(blocks);
+    end
+    send_seg(traffic.open_conn(a, traffic.sent[a]));
+    wait_ports();
+    wait_cycles(20);
+    axi_write(REG_CONTROL, CLEAR_ECC_ERROR);
+    expect_ecc_error(0, "cleared while a poisoned update waits");
+    release_updates(cycle + 2, 1);
+    expect_ecc_error(only_a, "waiting update after the reopen and the clear");
+    send_block(traffic.block_ages(path_a, 0, 0));
+    wait_drain();
+    expect_ecc_error(only_a, "reopened line");
+
+    send_seg(traffic.open_conn(b, traffic.sent[b]));
+    send_seg(traffic.open_conn(d, traffic.sent[d]));
+    wait_drain();
+    clear_ecc_error();
+  endtask
+
   task automatic test_ecc();
     int bits[$] = '{0, 127, 128, 255, 119, 120, 239, 240};
     foreach (bits[i]) ecc_case(11'($urandom_range(0, CONNS - 1)), bits[i], 0, i % 3 == 2);
@@ -1416,6 +1878,7 @@
     ecc_idle_case(11'($urandom_range(0, CONNS - 1)), $urandom_range(0, 255), 0);
     require(board.status_seen[ST_ECC_CORRECTED] == 8 + 256 + 1, "ecc_corrected");
     require(board.status_seen[ST_ECC_UNCORRECTABLE] == 16 + 2, "ecc_uncorrectable");
+    ecc_error_cases();
   endtask
 
   // RESETS
@@ -1502,6 +1965,77 @@
       end
       check_counters();
     end
+
+    // ECC_ERROR cleared by the core reset
+    poison_line(idle_conn, 20);
+    send_block(traffic.block_ages(20, 0, 0));
+    wait_drain();
+    expect_ecc_error({1'b1, 20'h0, idle_conn}, "before the core reset");
+    reset_core(8);
+    check_reg(REG_ECC_ERROR, 0, "ECC_ERROR during initialisation");
+    wait_core_up();
+    expect_ecc_error(0, "after the core reset");
+
+    // core resets around a capture
+    for (int offset = 0; offset <= 2; offset++) begin
+      reset_around(offset, 0);
+      reset_around(offset, 1);
+    end
+    poison_line(idle_conn, 20);
+    send_block(traffic.block_ages(20, 0, 0));
+    wait_drain();
+    expect_ecc_error({1'b1, 20'h0, idle_conn}, "first capture after the resets");
+  endtask
+
+  // A core reset whose first edge comes offset edges after the transfer of a held poisoned update. At
+  // offset 1 the reset falls on the edge of the capture, and at offset 0 the update leaves at the
+  // reset's first edge, which does not record it. With set, ECC_ERROR already holds another connection.
+  // A read whose address transfer is at the update's edge shows the register after the capture edge,
+  // which the reset may already have cleared from offset 1 on.
+  task automatic reset_around(int offset, bit set);
+    bit [10:0]   first = 11'h2C6;
+    bit [10:0]   held = 11'h519;
+    bit [31:0]   existing = set ? {1'b1, 20'h0, first} : 0;
+    bit [31:0]   recorded = set ? {2'b11, 19'h0, first} : {1'b1, 20'h0, held};
+    bit [63:0]   blocks[$];
+    longint      transfer;
+    logic [31:0] data;
+    string       what = $sformatf("core reset %0d edges after a poisoned transfer", offset);
+
+    if (set) what = {what, ", register set"};
+    poison_line(held, 22);
+    if (set) begin
+      poison_line(first, 23);
+      send_block(traffic.block_ages(23, 0, 0));
+      wait_drain();
+    end
+    expect_ecc_error(existing, {what, ", before"});
+
+    // An idle read request taken before an axi_clk edge transfers its address at the next one
+    blocks.push_back(traffic.block_ages(22, 0, 0));
+    hold(blocks);
+    while (axi_clk) @(posedge clk);
+    transfer = cycle + 3;
+    release_length = 1;
+    release_edge = transfer;
+    fork
+      axi_read(REG_ECC_ERROR, data);
+      begin
+        while (cycle < transfer + offset - 1) @(posedge clk);
+        reset_core(8);
+      end
+    join
+    hold_updates = 0;
+    if (core_reset_edge != transfer + offset || read_address_edge != transfer ||
+        (offset == 0 ? reset_take_edge : last_poison_edge) != transfer)
+      fail($sformatf("%s: update and read address not at edge %0d, or reset not first sampled at edge %0d", what,
+                     transfer, transfer + offset));
+    if (offset == 0 ? data !== existing && data !== 0 :
+        offset == 1 ? data !== recorded && data !== 0 : data !== recorded)
+      fail($sformatf("%s: ECC_ERROR reads %h after the capture edge", what, data));
+    check_reg(REG_ECC_ERROR, 0, {what, ", during initialisation"});
+    wait_core_up();
+    expect_ecc_error(0, what);
   endtask
 
   // One AXI access with axi_rst_n asserted a number of clk cycles after it starts
@@ -1583,6 +2117,60 @@
         background_on = 0;
       end
     join
+
+    // ECC_ERROR is a core register and keeps its value through axi_rst_n
+    wait_drain();
+    poison_line(11'h7FF, 21);
+    send_block(traffic.block_ages(21, 0, 0));
+    wait_drain();
+    expect_ecc_error({1'b1, 20'h0, 11'h7FF}, "before axi_rst_n");
+    reset_axi(0);
+    expect_ecc_error({1'b1, 20'h0, 11'h7FF}, "after axi_rst_n, phase 0");
+    reset_axi(1);
+    expect_ecc_error({1'b1, 20'h0, 11'h7FF}, "after axi_rst_n, phase 1");
+
+    // clearing writes cut short, from before the first transfer to after the response
+    for (int late = 0; late < 2; late++)
+      for (int offset = 0; offset < 10; offset++) clear_cut_short(11'h7FF, 21, offset, late);
+    require(cut_one_channel > 0 && cut_both_channels > 0, "clears cut short after one and after both transfers");
+    send_seg(traffic.open_conn(11'h7FF, traffic.sent[11'h7FF]));
+    wait_drain();
+  endtask
+
+  // A clearing write that axi_rst_n may cut short while ECC_ERROR holds conn, whose line is poisoned.
+  // With late set the write data waits two axi_clk cycles, so the address is taken alone first.
+  task automatic clear_cut_short(bit [10:0] conn, bit [7:0] path, int offset, bit late);
+    bit [31:0]  kept = {1'b1, 20'h0, conn};
+    string      what = $sformatf("clear with axi_rst_n %0d cycles after it starts", offset);
+    int         one_before = cut_one_channel;
+    int         both_before = cut_both_channels;
+    logic [1:0] resp;
+    bit         aborted;
+
+    if (late) what = {what, ", data late"};
+    fork
+      u_axi.write(REG_CONTROL, CLEAR_ECC_ERROR, 4'hF, resp, aborted, 0, late ? 2 : 0, offset % 3);
+      begin
+        wait_cycles(offset);
+        reset_axi(offset % 2);
+      end
+    join
+    if (!aborted && resp !== OKAY) fail($sformatf("%s: response %b", what, resp));
+    check_reset_values();
+    check_ecc_error(what);
+    if (ecc_error != kept && ecc_error != 0)
+      fail($sformatf("%s: ECC_ERROR %h, neither kept nor cleared", what, ecc_error));
+    if (cut_both_channels != both_before || cut_one_channel != one_before) begin
+      string transfers = cut_both_channels != both_before ? "both transfers" : "one transfer";
+      string outcome = ecc_error == kept ? "kept" : "cleared";
+      $display("%s: cut short after %s, ECC_ERROR %s", what, transfers, outcome);
+    end
+
+    if (ecc_error != kept) begin
+      send_block(traffic.block_ages(path, 0, 0));
+      wait_drain();
+      expect_ecc_error(kept, {what, ", captured again"});
+    end
   endtask
 
   task automatic test_reset_both();
@@ -1664,7 +2252,7 @@
     logic [31:0] data;
     bit [7:0]    paths[$] = '{3, 4, 5, 6};
     bit [10:0]   conns[$];
-    bit [11:0]   unmapped[$] = '{12'h010, 12'h014, 12'h040, 12'h0FC, 12'h138, 12'h13C, 12'h200, 12'h800, 12'hFFC};
+    bit [11:0]   unmapped[$] = '{12'h014, 12'h040, 12'h0FC, 12'h138, 12'h13C, 12'h200, 12'h800, 12'hFFC};
 
     // reset values
     check_reset_values();
@@ -1675,7 +2263,8 @@
     check_reg(12'h003, ID_VALUE, "ID at 0x003");
     axi_write(12'h00E, 32'h0000_0400);
     check_reg(REG_ECC_INJECT, 32'h0000_0400, "written at 0x00E");
-    axi_read(12'h013, data, SLVERR);
+    check_reg(12'h011, 0, "ECC_ERROR at 0x011");
+    check_reg(12'h013, 0, "ECC_ERROR at 0x013");
     axi_write(REG_ECC_INJECT, 0);
 
     // ECC_INJECT fields and byte strobes, unarmed
@@ -1704,6 +2293,9 @@
     // read-only registers ignore writes
     axi_write(REG_ID, 0);
     axi_write(REG_STATUS, 32'hFFFF_FFFF);
+    axi_write(REG_ECC_ERROR, 32'hFFFF_FFFF);
+    axi_write(12'h013, 32'hFFFF_FFFF);
+    check_reg(REG_ECC_ERROR, 0, "ECC_ERROR after writes");
     for (int i = 0; i < COUNTERS; i++) axi_write(REG_COUNTERS + 12'(4 * i), 32'h1234_5678);
     check_reset_values();
     check_counters();
