// cfg_clk and tlm_clk each reach their flops through a chain of twelve buffers, far behind the
// core_clk flops: crossing registers and telemetry flops out of balance, which the clock report must refuse
module clock_crossing (
  input  core_clk,
  input  cfg_clk,
  input  tlm_clk,
  input  scan_en,
  input  d,
  output [2:0] q
);

  wire enable_n;
  wire enable;
  wire gclk;
  wire core_n;
  wire cfg_n;
  wire [12:0] cfg_late;
  wire [12:0] tlm_late;

  DFFHQNx1_ASAP7_75t_R en_front (.CLK(core_clk), .D(d), .QN(enable_n));
  INVx1_ASAP7_75t_R u_enable_inv (.A(enable_n), .Y(enable));
  ICGx2_ASAP7_75t_R u_gate_front (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));

  assign cfg_late[0] = cfg_clk;
  assign tlm_late[0] = tlm_clk;
  BUFx2_ASAP7_75t_R u_cfg_delay0 (.A(cfg_late[0]), .Y(cfg_late[1]));
  BUFx2_ASAP7_75t_R u_cfg_delay1 (.A(cfg_late[1]), .Y(cfg_late[2]));
  BUFx2_ASAP7_75t_R u_cfg_delay2 (.A(cfg_late[2]), .Y(cfg_late[3]));
  BUFx2_ASAP7_75t_R u_cfg_delay3 (.A(cfg_late[3]), .Y(cfg_late[4]));
  BUFx2_ASAP7_75t_R u_cfg_delay4 (.A(cfg_late[4]), .Y(cfg_late[5]));
  BUFx2_ASAP7_75t_R u_cfg_delay5 (.A(cfg_late[5]), .Y(cfg_late[6]));
  BUFx2_ASAP7_75t_R u_cfg_delay6 (.A(cfg_late[6]), .Y(cfg_late[7]));
  BUFx2_ASAP7_75t_R u_cfg_delay7 (.A(cfg_late[7]), .Y(cfg_late[8]));
  BUFx2_ASAP7_75t_R u_cfg_delay8 (.A(cfg_late[8]), .Y(cfg_late[9]));
  BUFx2_ASAP7_75t_R u_cfg_delay9 (.A(cfg_late[9]), .Y(cfg_late[10]));
  BUFx2_ASAP7_75t_R u_cfg_delay10 (.A(cfg_late[10]), .Y(cfg_late[11]));
  BUFx2_ASAP7_75t_R u_cfg_delay11 (.A(cfg_late[11]), .Y(cfg_late[12]));
  BUFx2_ASAP7_75t_R u_tlm_delay0 (.A(tlm_late[0]), .Y(tlm_late[1]));
  BUFx2_ASAP7_75t_R u_tlm_delay1 (.A(tlm_late[1]), .Y(tlm_late[2]));
  BUFx2_ASAP7_75t_R u_tlm_delay2 (.A(tlm_late[2]), .Y(tlm_late[3]));
  BUFx2_ASAP7_75t_R u_tlm_delay3 (.A(tlm_late[3]), .Y(tlm_late[4]));
  BUFx2_ASAP7_75t_R u_tlm_delay4 (.A(tlm_late[4]), .Y(tlm_late[5]));
  BUFx2_ASAP7_75t_R u_tlm_delay5 (.A(tlm_late[5]), .Y(tlm_late[6]));
  BUFx2_ASAP7_75t_R u_tlm_delay6 (.A(tlm_late[6]), .Y(tlm_late[7]));
  BUFx2_ASAP7_75t_R u_tlm_delay7 (.A(tlm_late[7]), .Y(tlm_late[8]));
  BUFx2_ASAP7_75t_R u_tlm_delay8 (.A(tlm_late[8]), .Y(tlm_late[9]));
  BUFx2_ASAP7_75t_R u_tlm_delay9 (.A(tlm_late[9]), .Y(tlm_late[10]));
  BUFx2_ASAP7_75t_R u_tlm_delay10 (.A(tlm_late[10]), .Y(tlm_late[11]));
  BUFx2_ASAP7_75t_R u_tlm_delay11 (.A(tlm_late[11]), .Y(tlm_late[12]));

  // core to cfg and back
  DFFHQNx1_ASAP7_75t_R u_core (.CLK(gclk), .D(cfg_n), .QN(core_n));
  DFFHQNx1_ASAP7_75t_R u_cfg (.CLK(cfg_late[12]), .D(core_n), .QN(cfg_n));
  DFFHQNx1_ASAP7_75t_R u_tlm (.CLK(tlm_late[12]), .D(d), .QN(q[2]));
  assign q[0] = core_n;
  assign q[1] = cfg_n;

endmodule
