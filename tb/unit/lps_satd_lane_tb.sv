// Unit testbench of one SATD lane against a direct matrix computation.
`timescale 1ns / 1ps

module lps_satd_lane_tb;

  localparam int MAX_LATENCY = 16;
  localparam int WATCHDOG_CYCLES = 400000;

  // DEVICE UNDER TEST

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         clear = 1'b1;
  logic         accept = 1'b0;
  logic [159:0] beat = '0;
  logic         satd_valid;
  logic [20:0]  satd;

  lps_satd_lane dut (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (clear),
    .accept     (accept),
    .beat       (beat),
    .satd_valid (satd_valid),
    .satd       (satd)
  );

  real period_ns = 1.0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // REFERENCE

  logic [159:0] block_rows [8];

  function automatic int hadamard_sign(input int a, input int b);
    return ($countones(a & b) % 2 == 1) ? -1 : 1;
  endfunction

  // Direct H8 * D * H8 with no butterflies, then (sum + 2) >> 2.
  function automatic int reference_satd();
    int difference [8][8];
    int total;
    total = 0;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        difference[r][c] = int'(block_rows[r][10*c +: 10]) - int'(block_rows[r][80 + 10*c +: 10]);
      end
    end
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        int coefficient;
        coefficient = 0;
        for (int r = 0; r < 8; r++) begin
          for (int c = 0; c < 8; c++) begin
            coefficient += hadamard_sign(k, r) * difference[r][c] * hadamard_sign(c, j);
          end
        end
        total += (coefficient < 0) ? -coefficient : coefficient;
      end
    end
    return (total + 2) >>> 2;
  endfunction

  // BLOCK CONTENTS

  function automatic logic [9:0] random_sample();
    return 10'($urandom_range(0, 1023));
  endfunction

  // Kinds: random, near prediction, all zero, largest sum (inner-product bent
  // pattern of full-scale differences), one full-scale difference.
  task automatic make_block();
    int kind;
    int sign_row;
    int spot;
    logic [9:0] source;
    logic [9:0] prediction;
    kind = $urandom_range(0, 19);
    sign_row = $urandom_range(0, 1);
    spot = $urandom_range(0, 63);
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        case (kind)
          0: begin
            source = 10'd0;
            prediction = 10'd0;
          end
          1: begin
            if ((($countones(r & c) + sign_row) % 2) == 1) begin
              source = 10'd0;
              prediction = 10'd1023;
            end else begin
              source = 10'd1023;
              prediction = 10'd0;
            end
          end
          2: begin
            source = (r * 8 + c == spot) ? 10'd1023 * 10'(sign_row) : 10'd512;
            prediction = (r * 8 + c == spot) ? 10'd1023 * 10'(1 - sign_row) : 10'd512;
          end
          3, 4, 5, 6, 7: begin
            source = random_sample();
            prediction = 10'(int'(source) + $urandom_range(0, 8) - 4);
          end
          default: begin
            source = random_sample();
            prediction = random_sample();
          end
        endcase
        block_rows[r][10*c +: 10] = source;
        block_rows[r][80 + 10*c +: 10] = prediction;
      end
    end
  endtask

  // EXPECTED RESULTS

  int expected_value [$];
  int expected_cycle [$];
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int worst_latency = 0;
  int blocks_sent = 0;
  int blocks_dropped = 0;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Outputs are read at the falling edge, in the middle of the cycle.
  task automatic check_outputs();
    if (satd_valid !== 1'b1) begin
      if (satd_valid !== 1'b0) begin
        fail("satd_valid unknown");
      end
      return;
    end
    if (expected_value.size() == 0) begin
      fail("satd_valid with no block outstanding");
      return;
    end
    begin
      int value;
      int latency;
      value = expected_value.pop_front();
      latency = cycle - expected_cycle.pop_front();
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (satd !== 21'(value)) begin
        fail($sformatf("satd %0d, expected %0d", satd, value));
      end else if (latency > MAX_LATENCY) begin
        fail($sformatf("latency %0d cycles", latency));
      end else begin
        passed++;
      end
    end
  endtask

  // One cycle: read the outputs, then drive the inputs for the cycle.
  task automatic next_cycle(input logic take, input logic [159:0] row, input logic wipe);
    @(negedge clk);
    cycle++;
    check_outputs();
    accept = take;
    beat = take ? row : {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    clear = wipe;
    if (wipe) begin
      blocks_dropped += expected_value.size();
      expected_value.delete();
      expected_cycle.delete();
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $display("watchdog expired");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      next_cycle(1'b0, '0, 1'b0);
    end
  endtask

  // Sends one block. gap_percent is the chance of an idle cycle before each
  // row, and clear_percent the chance of a clear in place of a row.
  task automatic send_block(input int gap_percent, input int clear_percent);
    make_block();
    for (int r = 0; r < 8; r++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        next_cycle(1'b0, '0, 1'b0);
      end
      if ($urandom_range(0, 99) < clear_percent) begin
        next_cycle($urandom_range(0, 1) == 1, block_rows[r], 1'b1);
        return;
      end
      next_cycle(1'b1, block_rows[r], 1'b0);
    end
    expected_value.push_back(reference_satd());
    expected_cycle.push_back(cycle);
    blocks_sent++;
  endtask

  // SEQUENCE

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    idle(4);
    next_cycle(1'b0, '0, 1'b1);
    next_cycle(1'b0, '0, 1'b0);

    // back to back
    for (int n = 0; n < 600; n++) begin
      send_block(0, 0);
    end

    // drain with no further beats
    idle(MAX_LATENCY + 4);
    if (expected_value.size() != 0) begin
      fail("blocks left in the lane after a drain");
    end

    // random gaps and long pauses
    for (int n = 0; n < 600; n++) begin
      send_block((n % 3 == 0) ? 10 : 50, 0);
      if ($urandom_range(0, 15) == 0) begin
        idle($urandom_range(1, 40));
      end
    end

    // clears at random points, in rows and during the drain
    for (int n = 0; n < 600; n++) begin
      send_block((n % 2 == 0) ? 0 : 30, 4);
      if ($urandom_range(0, 9) == 0) begin
        idle($urandom_range(0, MAX_LATENCY));
        next_cycle(1'b0, '0, 1'b1);
      end
    end

    // accept in the cycle of a clear is dropped
    next_cycle(1'b1, '0, 1'b1);
    for (int n = 0; n < 50; n++) begin
      send_block(0, 0);
    end

    idle(MAX_LATENCY + 4);
    if (expected_value.size() != 0) begin
      fail("blocks left in the lane at the end");
    end

    $display("blocks sent %0d, dropped by clear %0d, worst latency %0d cycles", blocks_sent, blocks_dropped, worst_latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
