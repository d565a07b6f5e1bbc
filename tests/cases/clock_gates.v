// Seven clock gates straight on core_clk and three flops on no gate: more regional gates than
// allowed and too small a gated share, which the clock report must refuse
module clock_gates (
  input  core_clk,
  input  scan_en,
  input  d,
  output [8:0] q
);

  wire       enable_n;
  wire       enable;
  wire [6:0] gclk;

  DFFHQNx1_ASAP7_75t_R u_enable (.CLK(core_clk), .D(d), .QN(enable_n));
  INVx1_ASAP7_75t_R u_enable_inv (.A(enable_n), .Y(enable));

  ICGx2_ASAP7_75t_R u_gate0 (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gclk[0]));
  ICGx2_ASAP7_75t_R u_gate1 (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gclk[1]));
  ICGx2_ASAP7_75t_R u_gate2 (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gclk[2]));
  ICGx2_ASAP7_75t_R u_gate3 (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gclk[3]));
  ICGx2_ASAP7_75t_R u_gate4 (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gclk[4]));
  ICGx2_ASAP7_75t_R u_gate5 (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gclk[5]));
  ICGx2_ASAP7_75t_R u_gate6 (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gclk[6]));

  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(gclk[0]), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(gclk[1]), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(gclk[2]), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_flop3 (.CLK(gclk[3]), .D(d), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R u_flop4 (.CLK(gclk[4]), .D(d), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R u_flop5 (.CLK(gclk[5]), .D(d), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R u_flop6 (.CLK(gclk[6]), .D(d), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R u_free0 (.CLK(core_clk), .D(d), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R u_free1 (.CLK(core_clk), .D(d), .QN(q[8]));

endmodule
