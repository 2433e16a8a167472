diff -ruN a/rtl/srm_top_registers.sv b/rtl/srm_top_registers.sv
--- a/rtl/srm_top_registers.sv
+++ b/rtl/srm_top_registers.sv
@@ -27,7 +27,7 @@
   output logic [10:0]           inject_conn
 );
 
-  localparam logic [31:0] ID = 32'h5352_4D02;
+  localparam logic [31:0] ID = 32'h5352_4D03;
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_CONTROL = 10'h001;
   localparam logic [9:0] WORD_STATUS = 10'h002;
@@ -95,7 +95,8 @@
   logic [31:0] status;
   logic [31:0] ecc_inject;
 
-  assign status = {24'h0, 4'(RANGES), 2'b00, inject_arm, init_done};
+  // STATUS[2] reads ECC_ERROR.valid, the core-domain flop that ECC_ERROR[31] reads (D1)
+  assign status = {24'h0, 4'(RANGES), 1'b0, ecc_error[31], inject_arm, init_done};
   assign ecc_inject = {11'h0, inject_conn, inject_bit, inject_double, inject_arm};
 
   always_comb begin
