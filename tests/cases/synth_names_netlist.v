module bogor_mds (clk, d, q);
  input clk;
  input [1:0] d;
  output [2:0] q;
  DFFHQNx1_ASAP7_75t_L \u_bank.slot[1][0]$_DFFE_PP_  (
    .CLK(clk),
    .D(d[0]),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_L \u_bank.slot[0][1]$_DFFE_PP_  (
    .CLK(clk),
    .D(d[1]),
    .QN(q[1])
  );
  DFFHQNx1_ASAP7_75t_L \u_bank.kept$_DFF_P_  (
    .CLK(clk),
    .D(d[1]),
    .QN(q[2])
  );
endmodule
