(* blackbox *) module ICGx1_ASAP7_75t_R(output wire [0:0] GCLK, input wire [0:0] CLK, input wire [0:0] ENA, input wire [0:0] SE, inout wire [0:0] VDD, inout wire [0:0] VSS); endmodule
(* blackbox *) module fakeram_256x128(input wire [0:0] clk, output wire [127:0] rd_out, input wire [0:0] we_in, input wire [0:0] ce_in, input wire [7:0] addr_in, input wire [127:0] wd_in); endmodule
