// ============================================================================
// partition.v
// Partition with a clock buffer and one register
// ============================================================================

module spica_chan (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire clock;

  BUFx4_ASAP7_75t_L u_clock (.A(core_clk), .Y(clock));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clock), .D(d), .QN(q));
endmodule
