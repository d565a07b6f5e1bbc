// The clock plan's levels, with rg_weight's tap behind a chain of delay cells: its tap outputs arrive
// after the tap budget that the case gives (227 ps at SS), which the clock report must refuse
module clock_levels (
  input        core_clk,
  input        scan_en,
  input        enable,
  input        d,
  output [9:0] q
);

  wire root;
  wire front_gate, front_dist, front_column, front_tap, front_leaf;
  wire weight_gate, weight_dist, weight_column, weight_tap, weight_leaf;
  wire refit_gate, refit_dist, refit_column, refit_tap, refit_leaf;
  wire back_gate, back_dist, back_column, back_tap, back_leaf;
  wire free_gate, free_dist, free_column, free_tap, free_leaf;
  wire [7:0] weight_delay;

  BUFx16f_ASAP7_75t_L core_clk_root (.A(core_clk), .Y(root));
  ICGx2_ASAP7_75t_R \u_clock_ctrl.u_gate_front.u_icg  (.CLK(root), .ENA(enable), .SE(scan_en), .GCLK(front_gate));
  ICGx2_ASAP7_75t_R \u_clock_ctrl.u_gate_weight.u_icg  (.CLK(root), .ENA(enable), .SE(scan_en), .GCLK(weight_gate));
  ICGx2_ASAP7_75t_R \u_clock_ctrl.u_gate_refit.u_icg  (.CLK(root), .ENA(enable), .SE(scan_en), .GCLK(refit_gate));
  ICGx2_ASAP7_75t_R \u_clock_ctrl.u_gate_back.u_icg  (.CLK(root), .ENA(enable), .SE(scan_en), .GCLK(back_gate));
  BUFx12f_ASAP7_75t_L core_clk_free (.A(root), .Y(free_gate));

  BUFx16f_ASAP7_75t_L clock_dist_front (.A(front_gate), .Y(front_dist));
  BUFx12f_ASAP7_75t_L clock_column_front_4 (.A(front_dist), .Y(front_column));
  BUFx16f_ASAP7_75t_L clock_dist_weight (.A(weight_gate), .Y(weight_dist));
  BUFx12f_ASAP7_75t_L clock_column_weight_4 (.A(weight_dist), .Y(weight_column));
  BUFx16f_ASAP7_75t_L clock_dist_refit (.A(refit_gate), .Y(refit_dist));
  BUFx12f_ASAP7_75t_L clock_column_refit_4 (.A(refit_dist), .Y(refit_column));
  BUFx16f_ASAP7_75t_L clock_dist_back (.A(back_gate), .Y(back_dist));
  BUFx12f_ASAP7_75t_L clock_column_back_4 (.A(back_dist), .Y(back_column));
  BUFx16f_ASAP7_75t_L clock_dist_free (.A(free_gate), .Y(free_dist));
  BUFx12f_ASAP7_75t_L clock_column_free_4 (.A(free_dist), .Y(free_column));

  BUFx2_ASAP7_75t_L clock_delay_0 (.A(weight_column), .Y(weight_delay[0]));
  BUFx2_ASAP7_75t_L clock_delay_1 (.A(weight_delay[0]), .Y(weight_delay[1]));
  BUFx2_ASAP7_75t_L clock_delay_2 (.A(weight_delay[1]), .Y(weight_delay[2]));
  BUFx2_ASAP7_75t_L clock_delay_3 (.A(weight_delay[2]), .Y(weight_delay[3]));
  BUFx2_ASAP7_75t_L clock_delay_4 (.A(weight_delay[3]), .Y(weight_delay[4]));
  BUFx2_ASAP7_75t_L clock_delay_5 (.A(weight_delay[4]), .Y(weight_delay[5]));
  BUFx2_ASAP7_75t_L clock_delay_6 (.A(weight_delay[5]), .Y(weight_delay[6]));
  BUFx2_ASAP7_75t_L clock_delay_7 (.A(weight_delay[6]), .Y(weight_delay[7]));

  BUFx12f_ASAP7_75t_L clock_tap_front_4_middle (.A(front_column), .Y(front_tap));
  BUFx4_ASAP7_75t_L clkbuf_leaf_front (.A(front_tap), .Y(front_leaf));
  BUFx12f_ASAP7_75t_L clock_tap_weight_4_middle (.A(weight_delay[7]), .Y(weight_tap));
  BUFx4_ASAP7_75t_L clkbuf_leaf_weight (.A(weight_tap), .Y(weight_leaf));
  BUFx12f_ASAP7_75t_L clock_tap_refit_4_middle (.A(refit_column), .Y(refit_tap));
  BUFx4_ASAP7_75t_L clkbuf_leaf_refit (.A(refit_tap), .Y(refit_leaf));
  BUFx12f_ASAP7_75t_L clock_tap_back_4_middle (.A(back_column), .Y(back_tap));
  BUFx4_ASAP7_75t_L clkbuf_leaf_back (.A(back_tap), .Y(back_leaf));
  BUFx12f_ASAP7_75t_L clock_tap_free_4_middle (.A(free_column), .Y(free_tap));
  BUFx4_ASAP7_75t_L clkbuf_leaf_free (.A(free_tap), .Y(free_leaf));

  DFFHQNx1_ASAP7_75t_R front_flop0 (.CLK(front_leaf), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R front_flop1 (.CLK(front_leaf), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R weight_flop0 (.CLK(weight_leaf), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R weight_flop1 (.CLK(weight_leaf), .D(d), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R refit_flop0 (.CLK(refit_leaf), .D(d), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R refit_flop1 (.CLK(refit_leaf), .D(d), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R back_flop0 (.CLK(back_leaf), .D(d), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R back_flop1 (.CLK(back_leaf), .D(d), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R free_flop0 (.CLK(free_leaf), .D(d), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R free_flop1 (.CLK(free_leaf), .D(d), .QN(q[9]));

endmodule
