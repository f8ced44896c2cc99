module counter (clk_core, count);
  input clk_core;
  output [3:0] count;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  DFFHQNx1_ASAP7_75t_L flop0 (.CLK(clk_core), .D(q0), .QN(q0));
  BUFx2_ASAP7_75t_L out0 (.A(q0), .Y(count[0]));
  DFFHQNx1_ASAP7_75t_L flop1 (.CLK(q0), .D(q1), .QN(q1));
  BUFx2_ASAP7_75t_L out1 (.A(q1), .Y(count[1]));
  DFFHQNx1_ASAP7_75t_L flop2 (.CLK(q1), .D(q2), .QN(q2));
  BUFx2_ASAP7_75t_L out2 (.A(q2), .Y(count[2]));
  DFFHQNx1_ASAP7_75t_L flop3 (.CLK(q2), .D(q3), .QN(q3));
  BUFx2_ASAP7_75t_L out3 (.A(q3), .Y(count[3]));
endmodule
