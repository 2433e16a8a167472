// Line and range predicates shared by the lane's formal checks.
package lane_formal_pkg;

  localparam int RANGES = 8;
  localparam int LINE_W = 34 + 29 * RANGES;
  localparam int LONGEST_RANGE = 248;    // CSNs, from the translation

  // A range word, not an open connection, spans at most LONGEST_RANGE CSNs
  function automatic logic range_short(input logic [69:0] word);
    return word[69] || 24'(word[33:10] - word[57:34]) < 24'(LONGEST_RANGE);
  endfunction

  // Held ranges of a merge-form line: a prefix of the slots, sorted, each inside cum_seq + 1 to
  // cum_seq + 4095 and apart from the next by at least one CSN
  function automatic logic held_in_window(input logic [31:0] cum, input logic [RANGES-1:0] valid,
                                          input logic [RANGES-1:0][13:0] start,
                                          input logic [RANGES-1:0][13:0] stop);
    logic        ok;
    logic [13:0] first;
    logic [13:0] after;
    logic [13:0] previous_after;
    ok = 1'b1;
    previous_after = '0;
    for (int slot = 0; slot < RANGES; slot++) begin
      first = start[slot] - cum[13:0];
      after = stop[slot] - cum[13:0];
      if (valid[slot]) begin
        ok &= first >= 14'd1 && first < after && after <= 14'd4096;
        if (slot > 0)
          ok &= valid[slot-1] && previous_after < first;
      end
      previous_after = after;
    end
    return ok;
  endfunction

  // Merge-form lines {poison, error, cum_seq, valid, start, stop}
  function automatic logic line_held_in_window(input logic [LINE_W-1:0] line);
    return held_in_window(line[LINE_W-3 -: 32], line[29*RANGES-1 -: RANGES],
                          line[28*RANGES-1 -: 14*RANGES], line[14*RANGES-1:0]);
  endfunction

  function automatic logic line_poisoned(input logic [LINE_W-1:0] line);
    return line[LINE_W-1];
  endfunction

  // Equal lines, or lines that differ only where nothing reads them: the data of a relaxed (poisoned) line
  // and the start and stop of empty slots
  function automatic logic lines_match(input logic [LINE_W-1:0] gold, input logic [LINE_W-1:0] gate,
                                       input logic relaxed);
    logic ok;
    ok = gold[LINE_W-1] == gate[LINE_W-1];
    if (!relaxed) begin
      ok &= gold[LINE_W-2 -: 1 + 32 + RANGES] == gate[LINE_W-2 -: 1 + 32 + RANGES];
      for (int slot = 0; slot < RANGES; slot++)
        if (gold[28*RANGES + slot])
          ok &= gold[14*RANGES + 14*slot +: 14] == gate[14*RANGES + 14*slot +: 14]
                && gold[14*slot +: 14] == gate[14*slot +: 14];
    end
    return ok;
  endfunction

endpackage
