// Single-port 256 x 128 SRAM from the ASAP7 fakeram set, with its own clock gate.
module lps_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         request,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The Liberty model charges a clock edge with or without ce_in, so the
  // clock runs only in cycles with a request. request must hold in every
  // cycle with enable, and is taken before arbitration because the gate's
  // clock pin is ahead of the SRAM's by the gate and the buffer after it.
  logic ram_clk;

  lps_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (request),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  // read_data is valid only in the cycle after an enabled read and holds otherwise
  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
