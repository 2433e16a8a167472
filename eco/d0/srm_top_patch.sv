// Gate-level patch of stepping D0 at the top: the logic that the change request adds to the routed C0 netlist.
// Its ports meet existing nets of that netlist. A register's net from the layout is its flop's QN, so those
// ports carry the complement (_n). Each *_d_old port is the present D net of an AXI register whose next state
// changes, and the matching *_d_new drives that register's D pin in its place. The register keeps its enable,
// which lies in the D net: with the enable low, d_old is the register's own value and the patch passes it on.
// Only s_axi_rdata bits 10:0 and 31:30 change: rdata_d_old holds them in that order, {31, 30, 10..0}.
module srm_top_patch (
  input  logic        clk,
  input  logic        core_reset,          // u_reset.core_reset_n, inverted
  input  logic        poisoned_n,          // u_counters.event_seen[13], inverted
  input  logic [10:0] upd_conn_n,          // u_output.upd_data[95:85], inverted
  input  logic [9:0]  read_word_n,
  input  logic        read_full_n,
  input  logic [9:0]  write_word_n,
  input  logic        address_full_n,
  input  logic        data_full_n,
  input  logic        write_strobe0_n,
  input  logic        write_data1_n,
  input  logic [12:0] rdata_d_old,
  input  logic        read_error_d_old,
  input  logic        write_error_d_old,
  output logic [12:0] rdata_d_new,
  output logic        read_error_d_new,
  output logic        write_error_d_new
);

  localparam logic [31:0] ID_C0 = 32'h5352_4D01;
  localparam logic [31:0] ID_D0 = 32'h5352_4D02;

  // AXI DOMAIN
  logic [9:0] read_word;
  logic [9:0] write_word;
  logic       read_id;
  logic       read_ecc_error;
  logic       write_enable;
  logic       clear_write;

  assign read_word = ~read_word_n;
  assign write_word = ~write_word_n;
  assign read_id = !read_full_n && read_word == 10'h000;
  assign read_ecc_error = !read_full_n && read_word == 10'h004;
  assign write_enable = !address_full_n && !data_full_n;
  assign clear_write = write_enable && write_word == 10'h001 && !write_strobe0_n && !write_data1_n;

  // CORE DOMAIN
  logic [31:0] ecc_error;

  srm_top_ecc_error u_ecc_error (
    .clk         (clk),
    .rst_n       (!core_reset),
    .poisoned    (!poisoned_n),
    .upd_conn    (~upd_conn_n),
    .clear_write (clear_write),
    .ecc_error   (ecc_error)
  );

  // NEXT STATE OF THE AXI REGISTERS
  // 0x000 reads the D0 identification, 0x010 reads ECC_ERROR and is a listed read-only register for both
  // directions; every other address reads and answers as before.
  logic [31:0] rdata_old;
  // verilator lint_off UNUSEDSIGNAL
  // Bits 29:11 keep their present D nets and are not patched.
  logic [31:0] rdata_new;
  // verilator lint_on UNUSEDSIGNAL

  assign rdata_old = {rdata_d_old[12:11], 19'h0, rdata_d_old[10:0]};
  assign rdata_new = read_id ? ((rdata_old & ~(ID_C0 ^ ID_D0)) | (ID_D0 & (ID_C0 ^ ID_D0)))
                   : rdata_old | ({32{read_ecc_error}} & ecc_error);
  assign rdata_d_new = {rdata_new[31:30], rdata_new[10:0]};
  assign read_error_d_new = read_error_d_old && !read_ecc_error;
  assign write_error_d_new = write_error_d_old && !(write_enable && write_word == 10'h004);

endmodule
