// Small partition of the flat timing test: one register between two buffers
module flat_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1, n2;
  BUFx2_ASAP7_75t_R ib (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(n1), .QN(n2));
  BUFx2_ASAP7_75t_R ob (.A(n2), .Y(q));
endmodule
