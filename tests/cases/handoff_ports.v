// Two registers on a small clock tree, between an input and an output port, for the hand-off SDC check
module handoff_ports (
  input  core_clk,
  input  din,
  output dout
);

  wire clk_near;
  wire clk_far;
  wire first_n;
  wire second_n;

  BUFx4_ASAP7_75t_R u_root (.A(core_clk), .Y(clk_near));
  BUFx2_ASAP7_75t_R u_leaf (.A(clk_near), .Y(clk_far));

  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk_near), .D(din), .QN(first_n));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk_far), .D(first_n), .QN(second_n));
  BUFx2_ASAP7_75t_R u_out (.A(second_n), .Y(dout));

endmodule
