module stray (clk_core, strobe, busy, load);
  input clk_core;
  input strobe;
  input busy;
  output load;
  wire kept;
  wire [3:0] loose;
  DFFHQNx1_ASAP7_75t_L tree_flop (.CLK(clk_core), .D(kept), .QN(kept));
  DFFHQNx1_ASAP7_75t_L strobe_flop_0 (.CLK(strobe), .D(loose[0]), .QN(loose[0]));
  DFFHQNx1_ASAP7_75t_L strobe_flop_1 (.CLK(strobe), .D(loose[1]), .QN(loose[1]));
  DFFHQNx1_ASAP7_75t_L strobe_flop_2 (.CLK(strobe), .D(loose[2]), .QN(loose[2]));
  DFFHQNx1_ASAP7_75t_L strobe_flop_3 (.CLK(strobe), .D(loose[3]), .QN(loose[3]));
  BUFx24_ASAP7_75t_L driver (.A(busy), .Y(load));
endmodule
