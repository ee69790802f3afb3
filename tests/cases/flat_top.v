// Top of the flat timing test: two partition copies in series between top registers
module flat_top (clk, a, y);
  input clk;
  input a;
  output y;
  wire a_b, l, m, k, y_n;
  BUFx2_ASAP7_75t_R ab (.A(a), .Y(a_b));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(a_b), .QN(l));
  flat_part u_part0 (.clk(clk), .d(l), .q(m));
  flat_part u_part1 (.clk(clk), .d(m), .q(k));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(k), .QN(y_n));
  BUFx2_ASAP7_75t_R yb (.A(y_n), .Y(y));
endmodule
