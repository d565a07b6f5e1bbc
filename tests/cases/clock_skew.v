// Four regional gates at one point of the trunk, with rg_back's flops behind a chain of ten buffers:
// a skew over the limit, which the clock report must refuse
module clock_skew (
  input  core_clk,
  input  scan_en,
  input  d,
  output [4:0] q
);

  wire       enable_n;
  wire       enable;
  wire [3:0] gclk;
  wire [10:0] late;

  DFFHQNx1_ASAP7_75t_R en_front (.CLK(core_clk), .D(d), .QN(enable_n));
  INVx1_ASAP7_75t_R u_enable_inv (.A(enable_n), .Y(enable));

  ICGx2_ASAP7_75t_R u_gate_front (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gclk[0]));
  ICGx2_ASAP7_75t_R u_gate_weight (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gclk[1]));
  ICGx2_ASAP7_75t_R u_gate_refit (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gclk[2]));
  ICGx2_ASAP7_75t_R u_gate_back (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gclk[3]));

  assign late[0] = gclk[3];
  BUFx2_ASAP7_75t_R u_delay0 (.A(late[0]), .Y(late[1]));
  BUFx2_ASAP7_75t_R u_delay1 (.A(late[1]), .Y(late[2]));
  BUFx2_ASAP7_75t_R u_delay2 (.A(late[2]), .Y(late[3]));
  BUFx2_ASAP7_75t_R u_delay3 (.A(late[3]), .Y(late[4]));
  BUFx2_ASAP7_75t_R u_delay4 (.A(late[4]), .Y(late[5]));
  BUFx2_ASAP7_75t_R u_delay5 (.A(late[5]), .Y(late[6]));
  BUFx2_ASAP7_75t_R u_delay6 (.A(late[6]), .Y(late[7]));
  BUFx2_ASAP7_75t_R u_delay7 (.A(late[7]), .Y(late[8]));
  BUFx2_ASAP7_75t_R u_delay8 (.A(late[8]), .Y(late[9]));
  BUFx2_ASAP7_75t_R u_delay9 (.A(late[9]), .Y(late[10]));

  DFFHQNx1_ASAP7_75t_R u_front (.CLK(gclk[0]), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_weight (.CLK(gclk[1]), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_refit (.CLK(gclk[2]), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_back0 (.CLK(late[10]), .D(d), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R u_back1 (.CLK(late[10]), .D(d), .QN(q[4]));

endmodule
