// SEC-DED round trip of a bank line through an injected error.
module lane_ecc_lemma #(
  parameter int EXTRA_BIT = -1    // a codeword bit that is also flipped, so the check must fail
) (
  input logic         clk,
  input logic [239:0] data,
  input logic         arm,
  input logic         double_error,
  input logic [7:0]   bit_index
);

  // The injection's registers hold any value here: the check covers a single step.
  logic [255:0] mask;

  srm_lane_inject u_inject (
    .clk          (clk),
    .rst_n        (1'b1),
    .arm          (arm),
    .double_error (double_error),
    .bit_index    (bit_index),
    .conn         ('0),
    .merge_valid  (1'b0),
    .merge_conn   ('0),
    .merge_writes (1'b0),
    .inject       (),
    .mask         (mask),
    .done         ()
  );

  for (genvar word = 0; word < 2; word++) begin : g_word
    logic [127:0] codeword;
    logic [119:0] decoded;
    logic         corrected;
    logic         uncorrectable;
    logic         hit;

    srm_lane_ecc_encode u_encode (
      .data     (data[120*word +: 120]),
      .codeword (codeword)
    );

    logic [127:0] extra;

    assign extra = EXTRA_BIT >= 0 && word == 0 ? 128'(1) << EXTRA_BIT : '0;

    srm_lane_ecc_decode u_decode (
      .codeword      (codeword ^ mask[128*word +: 128] ^ extra),
      .data          (decoded),
      .corrected     (corrected),
      .uncorrectable (uncorrectable)
    );

    // One flipped bit is corrected and an adjacent pair is poisoned, wherever the pair lies in the word
    assign hit = u_inject.write_inject && u_inject.write_bit[7] == 1'(word);

    always_comb begin
      assert (uncorrectable == (hit && u_inject.write_double));
      assert (corrected == (hit && !u_inject.write_double));
      if (!uncorrectable)
        assert (decoded == data[120*word +: 120]);
    end
  end

endmodule
