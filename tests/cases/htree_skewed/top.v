// ============================================================================
// top.v
// Slice with one tap branch 24 buffers longer
// ============================================================================

module spica_qrs (core_clk, d, q);
  input core_clk;
  input d;
  output [4:0] q;
  wire root;
  wire [3:0] tap;
  wire [24:0] late;

  BUFx24_ASAP7_75t_L u_root (.A(core_clk), .Y(root));
  BUFx16f_ASAP7_75t_L u_tap0 (.A(root), .Y(tap[0]));
  BUFx16f_ASAP7_75t_L u_tap1 (.A(root), .Y(tap[1]));
  BUFx16f_ASAP7_75t_L u_tap2 (.A(root), .Y(tap[2]));
  BUFx2_ASAP7_75t_R u_late0 (.A(root), .Y(late[1]));
  BUFx2_ASAP7_75t_R u_late1 (.A(late[1]), .Y(late[2]));
  BUFx2_ASAP7_75t_R u_late2 (.A(late[2]), .Y(late[3]));
  BUFx2_ASAP7_75t_R u_late3 (.A(late[3]), .Y(late[4]));
  BUFx2_ASAP7_75t_R u_late4 (.A(late[4]), .Y(late[5]));
  BUFx2_ASAP7_75t_R u_late5 (.A(late[5]), .Y(late[6]));
  BUFx2_ASAP7_75t_R u_late6 (.A(late[6]), .Y(late[7]));
  BUFx2_ASAP7_75t_R u_late7 (.A(late[7]), .Y(late[8]));
  BUFx2_ASAP7_75t_R u_late8 (.A(late[8]), .Y(late[9]));
  BUFx2_ASAP7_75t_R u_late9 (.A(late[9]), .Y(late[10]));
  BUFx2_ASAP7_75t_R u_late10 (.A(late[10]), .Y(late[11]));
  BUFx2_ASAP7_75t_R u_late11 (.A(late[11]), .Y(late[12]));
  BUFx2_ASAP7_75t_R u_late12 (.A(late[12]), .Y(late[13]));
  BUFx2_ASAP7_75t_R u_late13 (.A(late[13]), .Y(late[14]));
  BUFx2_ASAP7_75t_R u_late14 (.A(late[14]), .Y(late[15]));
  BUFx2_ASAP7_75t_R u_late15 (.A(late[15]), .Y(late[16]));
  BUFx2_ASAP7_75t_R u_late16 (.A(late[16]), .Y(late[17]));
  BUFx2_ASAP7_75t_R u_late17 (.A(late[17]), .Y(late[18]));
  BUFx2_ASAP7_75t_R u_late18 (.A(late[18]), .Y(late[19]));
  BUFx2_ASAP7_75t_R u_late19 (.A(late[19]), .Y(late[20]));
  BUFx2_ASAP7_75t_R u_late20 (.A(late[20]), .Y(late[21]));
  BUFx2_ASAP7_75t_R u_late21 (.A(late[21]), .Y(late[22]));
  BUFx2_ASAP7_75t_R u_late22 (.A(late[22]), .Y(late[23]));
  BUFx2_ASAP7_75t_R u_late23 (.A(late[23]), .Y(late[24]));
  BUFx16f_ASAP7_75t_L u_tap3 (.A(late[24]), .Y(tap[3]));
  DFFHQNx1_ASAP7_75t_R u_spine (.CLK(root), .D(d), .QN(q[4]));
  spica_chan u_chan0 (.core_clk(tap[0]), .d(d), .q(q[0]));
  spica_chan u_chan1 (.core_clk(tap[1]), .d(d), .q(q[1]));
  spica_chan u_chan2 (.core_clk(tap[2]), .d(d), .q(q[2]));
  spica_chan u_chan3 (.core_clk(tap[3]), .d(d), .q(q[3]));
endmodule
