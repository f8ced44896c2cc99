// Four-state check that reset leaves no control output of lps unknown.
`timescale 1ns / 1ps

module lps_xcheck_tb;

  localparam int WATCH_CYCLES = 200;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'bx;
  logic         dec_valid = 1'b0;
  logic         dec_first = 1'b0;
  logic [127:0] dec_data = '0;
  logic         dec_ready;
  logic         dec_error;
  logic         smp_valid = 1'b0;
  logic         smp_first = 1'b0;
  logic [3:0]   smp_frame = '0;
  logic [639:0] smp_data = '0;
  logic         smp_ready;
  logic         seed_valid;
  logic         seed_ready = 1'b1;
  logic         seed_first;
  logic [127:0] seed_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  lps dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_first  (dec_first),
    .dec_data   (dec_data),
    .dec_error  (dec_error),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_first  (smp_first),
    .smp_frame  (smp_frame),
    .smp_data   (smp_data),
    .seed_valid (seed_valid),
    .seed_ready (seed_ready),
    .seed_first (seed_first),
    .seed_data  (seed_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #0.5 clk_core = ~clk_core;

  // RESET AND WATCH
  // The negative case holds rst_n unknown for one cycle after the reset,
  // which must show as unknown outputs.
  initial begin
    int reset_cycles;
    bit unknown_reset;
    int bad;
    logic [4:0] controls;
    reset_cycles = 4;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    unknown_reset = $test$plusargs("unknown_reset");
    bad = 0;

    repeat (3) @(negedge clk_core);
    rst_n = 1'b0;
    repeat (reset_cycles) @(negedge clk_core);
    rst_n = 1'b1;
    if (unknown_reset) begin
      repeat (5) @(negedge clk_core);
      rst_n = 1'bx;
      @(negedge clk_core);
      rst_n = 1'b1;
    end

    repeat (WATCH_CYCLES) begin
      @(negedge clk_core);
      controls = {dec_ready, dec_error, smp_ready, seed_valid, seed_first};
      if ((^controls) !== 1'b0 && (^controls) !== 1'b1) begin
        if (bad < 5) begin
          $display("unknown at %0t: dec_ready %b dec_error %b smp_ready %b seed_valid %b seed_first %b",
                   $time, dec_ready, dec_error, smp_ready, seed_valid, seed_first);
        end
        bad++;
      end
    end

    if (bad == 0) $display("PASS no control output unknown in %0d cycles after a %0d-cycle reset", WATCH_CYCLES, reset_cycles);
    else $display("FAIL %0d cycles with an unknown control output", bad);
    $finish;
  end

endmodule
