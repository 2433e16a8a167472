// Lane write queue against a mutated copy, with the same inputs.
module queue_mutant_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic [1:0]   bank_read,
  input logic         write_valid,
  input logic         write_bank,
  input logic [7:0]   write_line,
  input logic [255:0] write_word,
  input logic         lookup_bank,
  input logic [7:0]   lookup_line
);

  logic [1:0][1:0]        bank_blocked;
  logic [1:0]             hit;
  logic [1:0]             hit_entry;
  logic [1:0][1:0]        bank_write;
  logic [1:0][1:0][7:0]   bank_line;
  logic [1:0][1:0][255:0] bank_word;
  logic [1:0][1:0][255:0] entry_word;

  srm_lane_write_queue u_gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bank_read    (bank_read),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_line   (write_line),
    .write_word   (write_word),
    .lookup_bank  (lookup_bank),
    .lookup_line  (lookup_line),
    .bank_blocked (bank_blocked[0]),
    .hit          (hit[0]),
    .hit_entry    (hit_entry[0]),
    .bank_write   (bank_write[0]),
    .bank_line    (bank_line[0]),
    .bank_word    (bank_word[0]),
    .entry_word   (entry_word[0])
  );

  srm_lane_write_queue_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bank_read    (bank_read),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_line   (write_line),
    .write_word   (write_word),
    .lookup_bank  (lookup_bank),
    .lookup_line  (lookup_line),
    .bank_blocked (bank_blocked[1]),
    .hit          (hit[1]),
    .hit_entry    (hit_entry[1]),
    .bank_write   (bank_write[1]),
    .bank_line    (bank_line[1]),
    .bank_word    (bank_word[1]),
    .entry_word   (entry_word[1])
  );

  // PORTS
  logic ports_match;

  assign ports_match = bank_blocked[0] == bank_blocked[1] && hit[0] == hit[1] && hit_entry[0] == hit_entry[1]
                       && bank_write[0] == bank_write[1] && bank_line[0] == bank_line[1]
                       && bank_word[0] == bank_word[1] && entry_word[0] == entry_word[1];

  always_comb
    assert (ports_match);

  // STATE
  // The entry order is compared only while both entries are valid, because nothing reads it otherwise
  logic states_match;

  assign states_match = u_gold.valid == u_mutant.valid && u_gold.bank == u_mutant.bank
                        && u_gold.line == u_mutant.line
                        && (u_gold.valid != 2'b11 || u_gold.first == u_mutant.first);

  always_comb
    assert (states_match);

endmodule
