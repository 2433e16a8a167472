// Merge of a short range into a line in the window keeps the line in the window.
module lane_merge_lemma
  import lane_formal_pkg::*;
#(
  parameter bit SHORT_RANGES = 1    // 0 drops the range length limit, so the check must fail
) (
  input logic [31:0]             cum_in,
  input logic [RANGES-1:0]       valid_in,
  input logic [RANGES-1:0][13:0] start_in,
  input logic [RANGES-1:0][13:0] stop_in,
  input logic                    poison_in,
  input logic                    error_in,
  input logic [69:0]             word,
  input logic                    inject,
  input logic                    inject_double
);

  logic [31:0]             cum_out;
  logic [RANGES-1:0]       valid_out;
  logic [RANGES-1:0][13:0] start_out;
  logic [RANGES-1:0][13:0] stop_out;
  logic                    poison_out;

  // Connected as in the lane's merge stage
  srm_lane_merge #(.RANGES(RANGES)) u_merge (
    .cum_in        (cum_in),
    .valid_in      (valid_in),
    .start_in      (start_in),
    .stop_in       (stop_in),
    .poison_in     (poison_in),
    .error_in      (error_in),
    .open          (word[69]),
    .open_csn      (word[41:10]),
    .csn_first     (word[57:34]),
    .csn_last      (word[33:10]),
    .csn_stop      (word[23:10] + 14'd1),
    .inject        (inject),
    .inject_double (inject_double),
    .cum_out       (cum_out),
    .valid_out     (valid_out),
    .start_out     (start_out),
    .stop_out      (stop_out),
    .poison_out    (poison_out),
    .error_out     (),
    .trimmed       (),
    .no_room       (),
    .advance       (),
    .corrected     (),
    .uncorrectable ()
  );

  always_comb begin
    if (SHORT_RANGES)
      assume (range_short(word));
    if (!poison_in)
      assume (held_in_window(cum_in, valid_in, start_in, stop_in));
    if (!poison_out)
      assert (held_in_window(cum_out, valid_out, start_out, stop_out));
  end

endmodule
