// Lane against its mutant 21 copy under error injections, port by port.
module lane_inject_tb;

  localparam logic [10:0] CONN_TWICE = 11'd8;     // bank 0, line 1
  localparam logic [10:0] CONN_DOUBLE = 11'd16;   // bank 0, line 2
  localparam logic [7:0]  BIT_TWICE = 8'h11;      // data bit of word 0, bit 2 clear
  localparam logic [7:0]  BIT_DOUBLE = 8'h0a;     // pair 10 and 11: cum_seq bits 5 and 6

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rng_valid = 1'b0;
  logic [69:0] rng_data = '0;
  logic        inj_arm = 1'b0;
  logic        inj_double = 1'b0;
  logic [7:0]  inj_bit = '0;
  logic [10:0] inj_conn = '0;

  logic [1:0]       lupd_valid;
  logic [1:0]       lupd_cmd;
  logic [1:0][95:0] lupd_data;
  logic [1:0]       inj_done;
  logic [1:0]       init_done;

  always #1 clk = !clk;

  srm_lane u_gold (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .scan_in ('0), .scan_out (),
    .rng_valid (rng_valid), .rng_data (rng_data),
    .lupd_valid (lupd_valid[0]), .lupd_cmd (lupd_cmd[0]), .lupd_data (lupd_data[0]),
    .inj_arm (inj_arm), .inj_double (inj_double), .inj_bit (inj_bit), .inj_conn (inj_conn),
    .inj_done (inj_done[0]), .init_done (init_done[0])
  );

  srm_lane_mutant u_gate (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .scan_in ('0), .scan_out (),
    .rng_valid (rng_valid), .rng_data (rng_data),
    .lupd_valid (lupd_valid[1]), .lupd_cmd (lupd_cmd[1]), .lupd_data (lupd_data[1]),
    .inj_arm (inj_arm), .inj_double (inj_double), .inj_bit (inj_bit), .inj_conn (inj_conn),
    .inj_done (inj_done[1]), .init_done (init_done[1])
  );

  // PORT COMPARISON
  int cycle = 0;
  int differences = 0;
  int command_differences = 0;
  string scenario = "reset";

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && {lupd_valid[0], lupd_cmd[0], inj_done[0], init_done[0]}
                 != {lupd_valid[1], lupd_cmd[1], inj_done[1], init_done[1]}) begin
      differences++;
      $display("DIFF  %s cycle %0d: valid, cmd, inj_done, init_done %b against %b", scenario, cycle,
               {lupd_valid[0], lupd_cmd[0], inj_done[0], init_done[0]},
               {lupd_valid[1], lupd_cmd[1], inj_done[1], init_done[1]});
    end
    if (rst_n && lupd_valid[0] && lupd_data[0] != lupd_data[1]) begin
      differences++;
      if (lupd_cmd[0])
        command_differences++;
      $display("DIFF  %s cycle %0d: lupd_data with lupd_cmd %b: %h against %h (newly_covered %0d against %0d)",
               scenario, cycle, lupd_cmd[0], lupd_data[0], lupd_data[1], lupd_data[0][23:16], lupd_data[1][23:16]);
    end
    if (rst_n && lupd_valid[0])
      $display("UPD   %s cycle %0d: conn %0d cmd %b cum_seq %0d newly_covered %0d status %b", scenario, cycle,
               lupd_data[0][95:85], lupd_cmd[0], lupd_data[0][84:53], lupd_data[0][23:16], lupd_data[0][7:0]);
  end

  // INJECTIONS AS THEY ARE WRITTEN
  logic written = 1'b0;

  always @(posedge clk) begin
    written <= u_gold.u_inject.write_inject;
    if (u_gold.u_inject.write_inject)
      $display("WRITE %s cycle %0d: injected at bit %0d (double %b), the mutant at bit %0d", scenario, cycle,
               u_gold.u_inject.write_bit, u_gold.u_inject.write_double, u_gate.u_inject.write_bit);
    if (written)
      stored_words(u_gold.buffer_address[10:3]);
  end

  // STIMULUS
  function automatic logic [69:0] range_word(input logic [10:0] conn, input logic [23:0] first, input logic [23:0] last,
                                             input logic [7:0] tag);
    return {1'b0, conn, first, last, tag, 2'b00};
  endfunction

  function automatic logic [69:0] open_word(input logic [10:0] conn, input logic [31:0] csn);
    return {1'b1, conn, 16'd0, csn, 10'd0};
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Drives one input cycle
  task automatic step(input logic valid, input logic [69:0] word, input logic arm, input logic [7:0] index);
    @(negedge clk);
    rng_valid = valid;
    rng_data = word;
    inj_arm = arm;
    inj_bit = index;
  endtask

  task automatic stored_words(input logic [7:0] line);
    logic [127:0] gold_word;
    logic [127:0] gate_word;
    gold_word = u_gold.g_bank[0].u_bank.g_macro[0].u_sram.u_macro.mem[line];
    gate_word = u_gate.g_bank[0].u_bank.g_macro[0].u_sram.u_macro.mem[line];
    $display("WORD  %s cycle %0d: line %0d, bits that differ between the stored words: %h", scenario, cycle, line,
             gold_word ^ gate_word);
  endtask

  // A read of the line that reports its flags as the lane decodes them
  always @(posedge clk)
    if (u_gold.d_valid && !u_gold.d_follow && u_gold.d_word[68:58] inside {CONN_TWICE, CONN_DOUBLE})
      $display("READ  %s cycle %0d: conn %0d corrected %b/%b uncorrectable %b/%b", scenario, cycle,
               u_gold.d_word[68:58], u_gold.read_corrected, u_gate.read_corrected,
               u_gold.read_uncorrectable, u_gate.read_uncorrectable);

  int twice_differences;

  initial begin
    idle(4);
    rst_n = 1'b1;
    wait (init_done == 2'b11);
    idle(4);

    // TWO INJECTIONS INTO ONE LINE
    // Range A injects at bit p as its line is written. Range B, two cycles behind, takes A's line from the
    // write stage, so no read corrects the error, and injects at bit p | 4. Range D then reads the line.
    scenario = "twice";
    step(1'b1, open_word(CONN_TWICE, 32'd1000), 1'b0, '0);
    step(1'b0, '0, 1'b0, '0);
    idle(12);
    inj_conn = CONN_TWICE;
    inj_double = 1'b0;
    step(1'b1, range_word(CONN_TWICE, 24'd1005, 24'd1009, 8'd1), 1'b0, '0);   // A in cycle c
    step(1'b0, '0, 1'b0, '0);                                                  // c + 1
    step(1'b1, range_word(CONN_TWICE, 24'd1012, 24'd1015, 8'd2), 1'b0, '0);   // B in c + 2
    step(1'b0, '0, 1'b1, BIT_TWICE);                                           // c + 3: arms A's merge
    step(1'b0, '0, 1'b0, '0);                                                  // c + 4: arm drops
    step(1'b0, '0, 1'b1, BIT_TWICE | 8'h04);                                   // c + 5: arms B's merge
    step(1'b0, '0, 1'b0, '0);
    idle(3);
    stored_words(CONN_TWICE[10:3]);
    idle(8);
    step(1'b1, range_word(CONN_TWICE, 24'd1000, 24'd1003, 8'd3), 1'b0, '0);   // D reads the line
    step(1'b0, '0, 1'b0, '0);
    idle(12);
    stored_words(CONN_TWICE[10:3]);
    twice_differences = differences;

    // DOUBLE ERROR, THEN OPEN CONNECTION
    // Range F stores a double error. Range G reads the poisoned line, and an open connection rewrites it.
    scenario = "double";
    step(1'b1, open_word(CONN_DOUBLE, 32'd2000), 1'b0, '0);
    step(1'b0, '0, 1'b0, '0);
    idle(12);
    inj_conn = CONN_DOUBLE;
    inj_double = 1'b1;
    step(1'b0, '0, 1'b1, BIT_DOUBLE);
    step(1'b1, range_word(CONN_DOUBLE, 24'd2005, 24'd2009, 8'd4), 1'b1, BIT_DOUBLE);   // F
    step(1'b0, '0, 1'b1, BIT_DOUBLE);
    wait (inj_done[0]);
    step(1'b0, '0, 1'b0, '0);
    inj_double = 1'b0;
    idle(8);
    stored_words(CONN_DOUBLE[10:3]);
    step(1'b1, range_word(CONN_DOUBLE, 24'd2001, 24'd2002, 8'd5), 1'b0, '0);   // G
    step(1'b0, '0, 1'b0, '0);
    idle(12);
    step(1'b1, open_word(CONN_DOUBLE, 32'd3000), 1'b0, '0);                   // open
    step(1'b0, '0, 1'b0, '0);
    idle(12);
    step(1'b1, range_word(CONN_DOUBLE, 24'd3000, 24'd3004, 8'd6), 1'b0, '0);   // H
    step(1'b0, '0, 1'b0, '0);
    idle(12);

    // RESULT
    $display("RESULT twice: %0d port differences", twice_differences);
    $display("RESULT double: %0d port differences, %0d of them on lupd_data of open connection words",
             differences - twice_differences, command_differences);
    if (twice_differences != 0)
      $error("the two injections into one line reach a port");
    if (differences - twice_differences != command_differences || command_differences == 0)
      $error("expected differences only on lupd_data of the open connection word");
    $display("RESULT cycles %0d", cycle);
    $finish;
  end

endmodule
