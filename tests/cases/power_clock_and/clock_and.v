module clock_and (clk_core, enable, count);
  input clk_core;
  input enable;
  output count;
  wire gated;
  wire q;
  AND2x2_ASAP7_75t_L gate (.A(clk_core), .B(enable), .Y(gated));
  DFFHQNx1_ASAP7_75t_L flop (.CLK(gated), .D(q), .QN(q));
  BUFx2_ASAP7_75t_L out (.A(q), .Y(count));
endmodule
