// Window property of the merge lane as a set of invariants for an induction proof.
module lane_window_proof
  import lane_formal_pkg::*;
#(
  parameter bit MERGE_LEMMA = 1,    // take the merge lemma as given
  parameter bit SHORT_RANGES = 1    // 0 drops the range length limit, so the proof must fail
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [5:0]  scan_in,
  input logic        rng_valid,
  input logic [69:0] rng_data,
  input logic        inj_arm,
  input logic        inj_double,
  input logic [7:0]  inj_bit,
  input logic [10:0] inj_conn
);

  srm_lane #(.RANGES(RANGES)) u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (),
    .rng_valid  (rng_valid),
    .rng_data   (rng_data),
    .lupd_valid (),
    .lupd_cmd   (),
    .lupd_data  (),
    .inj_arm    (inj_arm),
    .inj_double (inj_double),
    .inj_bit    (inj_bit),
    .inj_conn   (inj_conn),
    .inj_done   (),
    .init_done  ()
  );

  // ENVIRONMENT
  // Functional mode, and ranges no longer than the translation makes them
  always_comb begin
    assume (!scan_en);
    if (rng_valid && SHORT_RANGES)
      assume (range_short(rng_data));
  end

  // BANK WORDS
  // The banks are cut out, so a read returns any word. A range that merges a bank line is assumed to read
  // a poisoned line or one in the window. Every write is asserted below to store the cleared line, a line
  // in the window or an injected double error, and the round-trip lemma shows that the injected error
  // does not change the decoded line. The offset coding of the line is not checked here.
  always_comb
    if (u_lane.d_valid && !u_lane.d_follow)
      assume (u_lane.read_uncorrectable
              || held_in_window(u_lane.read_cum, u_lane.read_valid, u_lane.read_start, u_lane.read_stop));

  always_comb
    if (u_lane.bank_write != 2'b00)
      assert ((!u_lane.w_poison && held_in_window(u_lane.w_cum, u_lane.w_held, u_lane.w_start, u_lane.w_stop))
              || (u_lane.u_inject.write_inject && u_lane.u_inject.write_double));

  // MERGE
  // The merge keeps a line in the window, as the merge lemma states for every input of the merge. The
  // lemma is proved on its own, and this induction takes it as given.
  if (MERGE_LEMMA) begin : g_merge_lemma
    always_comb
      if (range_short(u_lane.m_word) && u_lane.m_range_stop == u_lane.m_word[23:10] + 14'd1
          && (u_lane.m_poison || held_in_window(u_lane.m_cum, u_lane.m_held, u_lane.m_start, u_lane.m_stop)))
        assume (u_lane.merged_poison
                || held_in_window(u_lane.merged_cum, u_lane.merged_held, u_lane.merged_start, u_lane.merged_stop));
  end

  // RANGE WORDS ON THEIR WAY TO THE MERGE
  logic [3:0] fifo_count;

  assign fifo_count = u_lane.u_issue.tail - u_lane.u_issue.head;

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic [2:0] offset;

    assign offset = 3'(index) - u_lane.u_issue.head[2:0];

    always_comb
      if (fifo_count >= 4'd8 || 4'(offset) < fifo_count)
        assert (range_short(u_lane.u_issue.g_entry[index].stored));
  end

  always_comb begin
    if (u_lane.in_valid)
      assert (range_short(u_lane.in_word));
    if (u_lane.r_valid)
      assert (range_short(u_lane.r_word));
    if (u_lane.d_valid)
      assert (range_short(u_lane.d_word));
    if (u_lane.m_valid)
      assert (range_short(u_lane.m_word) && u_lane.m_range_stop == u_lane.m_word[23:10] + 14'd1);
  end

  // PIPELINE CONTROL
  always_comb begin
    assert (u_lane.r_read == (u_lane.r_valid && !u_lane.r_follow));
    if (u_lane.r_valid && u_lane.r_follow)
      assert (u_lane.d_valid);
    if (u_lane.d_valid && u_lane.d_follow)
      assert (u_lane.m_valid);
  end

  // LINES IN THE MERGE LOOP AND FORWARDING PATHS
  // A poisoned line carries no claim. A line poisoned by an injected double error is still written, with
  // the double error in its codeword.
  always_comb begin
    if (u_lane.m_valid && !u_lane.m_poison)
      assert (held_in_window(u_lane.m_cum, u_lane.m_held, u_lane.m_start, u_lane.m_stop));
    if (u_lane.w_valid && !u_lane.w_poison)
      assert (held_in_window(u_lane.w_cum, u_lane.w_held, u_lane.w_start, u_lane.w_stop));
    if (u_lane.w_valid && u_lane.w_poison && !u_lane.w_uncorrectable)
      assert (u_lane.u_inject.write_inject && u_lane.u_inject.write_double);
    if (u_lane.buffer_valid && !line_poisoned(u_lane.buffer_line))
      assert (line_held_in_window(u_lane.buffer_line));
  end

endmodule
