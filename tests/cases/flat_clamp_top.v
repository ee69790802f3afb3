// Top of the clamp test: two partition copies whose outputs pass AND clamps into top registers
module flat_clamp_top (clk, a, clamp, y0, y1);
  input clk;
  input a;
  input clamp;
  output y0;
  output y1;
  wire a_b, l, clamp_b, clamp_n, clamp_q, pass0, pass1, m0, m1, k0, k1, y0_n, y1_n;
  BUFx2_ASAP7_75t_R ab (.A(a), .Y(a_b));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(a_b), .QN(l));
  flat_part u_part0 (.clk(clk), .d(l), .q(m0));
  flat_part u_part1 (.clk(clk), .d(l), .q(m1));

  // Clamp enable and its copies
  BUFx2_ASAP7_75t_R cb (.A(clamp), .Y(clamp_b));
  DFFHQNx1_ASAP7_75t_R power_clamp (.CLK(clk), .D(clamp_b), .QN(clamp_n));
  INVx1_ASAP7_75t_R ci (.A(clamp_n), .Y(clamp_q));
  DFFHQNx1_ASAP7_75t_R clamp_copy0 (.CLK(clk), .D(clamp_q), .QN(pass0));
  DFFHQNx1_ASAP7_75t_R clamp_copy1 (.CLK(clk), .D(clamp_q), .QN(pass1));

  // Clamps
  AND2x2_ASAP7_75t_R clamp0 (.A(m0), .B(pass0), .Y(k0));
  AND2x2_ASAP7_75t_R clamp1 (.A(m1), .B(pass1), .Y(k1));

  DFFHQNx1_ASAP7_75t_R capture0 (.CLK(clk), .D(k0), .QN(y0_n));
  DFFHQNx1_ASAP7_75t_R capture1 (.CLK(clk), .D(k1), .QN(y1_n));
  BUFx2_ASAP7_75t_R yb0 (.A(y0_n), .Y(y0));
  BUFx2_ASAP7_75t_R yb1 (.A(y1_n), .Y(y1));
endmodule
