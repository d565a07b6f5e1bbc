// Two regional gates whose enables break the rule: the first enable register takes an input port
// into its D, and the second one's path is relaxed by a multicycle exception in enable_paths.sdc
module enable_paths (
  input  core_clk,
  input  scan_en,
  input  request,
  input  d,
  output [1:0] q
);

  wire       state_a_n;
  wire       state_b_n;
  wire       next_a;
  wire [1:0] enable_n;
  wire [1:0] enable;
  wire [1:0] gclk;

  DFFHQNx1_ASAP7_75t_R u_state_a (.CLK(core_clk), .D(d), .QN(state_a_n));
  DFFHQNx1_ASAP7_75t_R u_state_b (.CLK(core_clk), .D(d), .QN(state_b_n));
  NOR2x1_ASAP7_75t_R u_next_a (.A(state_a_n), .B(request), .Y(next_a));

  DFFHQNx1_ASAP7_75t_R u_enable_a (.CLK(core_clk), .D(next_a), .QN(enable_n[0]));
  DFFHQNx1_ASAP7_75t_R u_enable_b (.CLK(core_clk), .D(state_b_n), .QN(enable_n[1]));
  INVx1_ASAP7_75t_R u_enable_inv_a (.A(enable_n[0]), .Y(enable[0]));
  INVx1_ASAP7_75t_R u_enable_inv_b (.A(enable_n[1]), .Y(enable[1]));

  ICGx2_ASAP7_75t_R u_gate_a (.CLK(core_clk), .ENA(enable[0]), .SE(scan_en), .GCLK(gclk[0]));
  ICGx2_ASAP7_75t_R u_gate_b (.CLK(core_clk), .ENA(enable[1]), .SE(scan_en), .GCLK(gclk[1]));

  DFFHQNx1_ASAP7_75t_R u_flop_a (.CLK(gclk[0]), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_flop_b (.CLK(gclk[1]), .D(d), .QN(q[1]));

endmodule
