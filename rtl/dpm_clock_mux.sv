// Clock select at a clock root, out = sel ? b : a
// The kit has no clock mux, so we build it from NAND2 cells. The select is
// static in each mode, which keeps the NAND form free of glitches.
module dpm_clock_mux (
  input  logic a,
  input  logic b,
  input  logic sel,
  output logic out
);

  logic sel_n;
  logic a_n;
  logic b_n;

  INVx2_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  NAND2x2_ASAP7_75t_R u_nand_a (
    .A (a),
    .B (sel_n),
    .Y (a_n)
  );

  NAND2x2_ASAP7_75t_R u_nand_b (
    .A (b),
    .B (sel),
    .Y (b_n)
  );

  NAND2x2_ASAP7_75t_R u_nand_out (
    .A (a_n),
    .B (b_n),
    .Y (out)
  );

endmodule
