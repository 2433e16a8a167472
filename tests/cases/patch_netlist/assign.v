// A patch whose output is a plain wire of its input: the ECO has no cell to place for it, so the conversion
// must stop.
module srm_top_patch(a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire _1_;
  NAND2x1_ASAP7_75t_R _2_ (
    .A(a),
    .B(b),
    .Y(_1_)
  );
  INVx1_ASAP7_75t_R _3_ (
    .A(_1_),
    .Y(y)
  );
  assign z = a;
endmodule
