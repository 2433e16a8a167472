// Lane against a mutated copy: both take the same inputs, and their states are related step by step.
module lane_mutant_miter
  import lane_formal_pkg::*;
#(
  parameter int MUTANT = 24,
  parameter bit ASSUMED = 1    // 0 drops the stated property, so the comparison must fail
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

  logic [1:0]       lupd_valid;
  logic [1:0]       lupd_cmd;
  logic [1:0][95:0] lupd_data;
  logic [1:0][5:0]  scan_out;
  logic [1:0]       inj_done;
  logic [1:0]       init_done;

  srm_lane #(.RANGES(RANGES)) u_gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out[0]),
    .rng_valid  (rng_valid),
    .rng_data   (rng_data),
    .lupd_valid (lupd_valid[0]),
    .lupd_cmd   (lupd_cmd[0]),
    .lupd_data  (lupd_data[0]),
    .inj_arm    (inj_arm),
    .inj_double (inj_double),
    .inj_bit    (inj_bit),
    .inj_conn   (inj_conn),
    .inj_done   (inj_done[0]),
    .init_done  (init_done[0])
  );

  srm_lane_mutant #(.RANGES(RANGES)) u_gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out[1]),
    .rng_valid  (rng_valid),
    .rng_data   (rng_data),
    .lupd_valid (lupd_valid[1]),
    .lupd_cmd   (lupd_cmd[1]),
    .lupd_data  (lupd_data[1]),
    .inj_arm    (inj_arm),
    .inj_double (inj_double),
    .inj_bit    (inj_bit),
    .inj_conn   (inj_conn),
    .inj_done   (inj_done[1]),
    .init_done  (init_done[1])
  );

  // ENVIRONMENT
  always_comb
    assume (!scan_en);

  // PORTS
  // An update word counts while lupd_valid is high. The top drops the word of an open connection, so
  // mutant 21 compares only the other words unless its property is dropped.
  logic relaxed_command;
  logic ports_match;

  assign relaxed_command = MUTANT == 21 && ASSUMED;
  assign ports_match = lupd_valid[0] == lupd_valid[1] && lupd_cmd[0] == lupd_cmd[1]
                       && inj_done[0] == inj_done[1] && init_done[0] == init_done[1] && scan_out[0] == scan_out[1]
                       && (!lupd_valid[0] || relaxed_command && lupd_cmd[0] || lupd_data[0] == lupd_data[1]);

  always_comb
    assert (ports_match);

  // PIPELINE CONTROL
  // A range that takes the merged line follows one that is still in the merge stage
  logic control_holds;

  assign control_holds = u_gold.r_read == (u_gold.r_valid && !u_gold.r_follow)
                         && (!(u_gold.r_valid && u_gold.r_follow) || u_gold.d_valid)
                         && (!(u_gold.d_valid && u_gold.d_follow) || u_gold.m_valid);

  always_comb
    assert (control_holds);

  // PROPERTY
  // Ranges of at most LONGEST_RANGE CSNs meet merge-stage lines whose held ranges lie in the window. Mutant
  // 21 needs it only to keep the stale data of empty slots out of the held ranges, and keeps it when its
  // comparison is made to fail.
  if (ASSUMED || MUTANT == 21) begin : g_property
    always_comb
      if (u_gold.m_valid) begin
        assume (range_short(u_gold.m_word) && u_gold.m_range_stop == u_gold.m_word[23:10] + 14'd1);
        if (!u_gold.m_poison)
          assume (held_in_window(u_gold.m_cum, u_gold.m_held, u_gold.m_start, u_gold.m_stop));
      end
  end

  if (MUTANT == 21) begin : g_stored
    // BANK WORDS
    // Each copy reads its own banks, whose words differ in the position of an injected error. A merged bank
    // line is assumed to decode alike in both: the same flags, and the same line unless it is poisoned.
    // That holds for every word after initialisation, because both copies write the same line at the same
    // address with the same injection (asserted below, bit 2 of the position aside), and the round-trip
    // lemma shows the flags and the line do not depend on the position.
    always_comb
      if (u_gold.d_valid && !u_gold.d_follow)
        assume (u_gold.read_uncorrectable == u_gate.read_uncorrectable
                && (u_gold.read_uncorrectable
                    || {u_gold.read_corrected, u_gold.read_cum, u_gold.read_valid, u_gold.read_start, u_gold.read_stop}
                       == {u_gate.read_corrected, u_gate.read_cum, u_gate.read_valid, u_gate.read_start,
                           u_gate.read_stop}));

    logic writes_match;
    logic injections_match;
    logic m_lines_match;
    logic w_lines_match;
    logic buffer_lines_match;
    logic measures_match;

    assign writes_match = u_gold.init_busy == u_gate.init_busy && u_gold.bank_write == u_gate.bank_write
                          && (!(u_gold.init_busy || u_gold.bank_write != 2'b00)
                              || u_gold.u_encode.data == u_gate.u_encode.data);
    assign injections_match = u_gold.u_inject.write_inject == u_gate.u_inject.write_inject
                              && u_gold.u_inject.write_double == u_gate.u_inject.write_double
                              && u_gold.u_inject.write_bit[7:3] == u_gate.u_inject.write_bit[7:3]
                              && u_gold.u_inject.write_bit[1:0] == u_gate.u_inject.write_bit[1:0]
                              && (u_gate.u_inject.write_bit[2] || !u_gold.u_inject.write_bit[2]);

    // LINES
    // Lines match but for the data of a poisoned line, which nothing reads, and empty slots
    assign m_lines_match =
      lines_match({u_gold.m_poison, u_gold.m_error, u_gold.m_cum, u_gold.m_held, u_gold.m_start, u_gold.m_stop},
                  {u_gate.m_poison, u_gate.m_error, u_gate.m_cum, u_gate.m_held, u_gate.m_start, u_gate.m_stop},
                  u_gold.m_poison);
    assign w_lines_match = lines_match(u_gold.written_line, u_gate.written_line, u_gold.w_uncorrectable)
                           && !(u_gold.w_valid && u_gold.w_uncorrectable && !u_gold.w_poison);
    assign buffer_lines_match = lines_match(u_gold.buffer_line, u_gate.buffer_line, line_poisoned(u_gold.buffer_line));
    assign measures_match = u_gold.w_uncorrectable || u_gold.w_cmd || u_gold.w_measure == u_gate.w_measure;

    always_comb
      assert (writes_match && injections_match && m_lines_match && w_lines_match && buffer_lines_match
              && measures_match);
  end else begin : g_equal
    // BANK WORDS
    // Both copies read the same bank words, because they write the same words
    logic writes_match;

    assign writes_match = !(u_gold.init_busy || u_gold.bank_write != 2'b00) || u_gold.write_data == u_gate.write_data;

    always_comb
      assert (writes_match);
  end

endmodule
