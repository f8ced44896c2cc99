// Unit testbench of the tree store: four requesters, bank priority and read timing.
`timescale 1ns / 1ps

module lps_tree_store_tb;
  import lps_pkg::*;

  localparam int WATCHDOG_CYCLES = 200000;
  localparam int BANKS = TREE_WORDS / 256;

  // DEVICE UNDER TEST
  // Requesters in priority order: evaluator write, seed read, sample read,
  // scaler write.

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [3:0]         req = '0;
  logic [3:0][8:0]    addr = '0;
  logic [3:0][127:0]  data = '0;
  logic [3:0]         grant;
  logic               seed_read_valid;
  logic [127:0]       seed_read_data;
  logic               sample_read_valid;
  logic [127:0]       sample_read_data;

  lps_tree_store dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .eval_write_req     (req[0]),
    .eval_write_addr    (addr[0]),
    .eval_write_data    (data[0]),
    .eval_write_grant   (grant[0]),
    .seed_read_req      (req[1]),
    .seed_read_addr     (addr[1]),
    .seed_read_grant    (grant[1]),
    .seed_read_valid    (seed_read_valid),
    .seed_read_data     (seed_read_data),
    .sample_read_req    (req[2]),
    .sample_read_addr   (addr[2]),
    .sample_read_grant  (grant[2]),
    .sample_read_valid  (sample_read_valid),
    .sample_read_data   (sample_read_data),
    .scaler_write_req   (req[3]),
    .scaler_write_addr  (addr[3]),
    .scaler_write_data  (data[3]),
    .scaler_write_grant (grant[3])
  );

  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The kit's SRAM model ORs a write into the old word, so both SRAMs start
  // from zero and the reference ORs as well.
  for (genvar b = 0; b < BANKS; b++) begin : g_clear
    initial begin
      for (int i = 0; i < 256; i++) begin
        dut.g_bank[b].u_sram.u_ram.mem[i] = '0;
      end
    end
  end

  // RESULTS

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("%0d passed, %0d failed", passed, failed + 1);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // REFERENCE

  logic [127:0] memory [TREE_WORDS];
  logic [127:0] seed_expected [$];
  int           seed_due [$];
  logic [127:0] sample_expected [$];
  int           sample_due [$];
  int           grants [4];
  int           same_cycle = 0;                  // cycles with two grants

  task automatic run(input string name, input int cycles, input int percent [4]);
    int start_failed;
    start_failed = failed;
    repeat (cycles) begin
      for (int k = 0; k < 4; k++) begin
        if (!req[k] && $urandom_range(99) < percent[k]) begin
          req[k] = 1'b1;
          addr[k] = 9'($urandom_range(TREE_WORDS - 1));
          data[k] = {$urandom, $urandom, $urandom, $urandom};
        end
      end
      #0.1;

      // read returns
      if (seed_due.size() != 0 && seed_due[0] == cycle) begin
        void'(seed_due.pop_front());
        check(seed_read_valid && seed_read_data == seed_expected.pop_front(), "seed read data");
      end else begin
        check(!seed_read_valid, "no spurious seed_read_valid");
      end
      if (sample_due.size() != 0 && sample_due[0] == cycle) begin
        void'(sample_due.pop_front());
        check(sample_read_valid && sample_read_data == sample_expected.pop_front(), "sample read data");
      end else begin
        check(!sample_read_valid, "no spurious sample_read_valid");
      end

      // fixed priority on each bank
      for (int k = 0; k < 4; k++) begin
        bit beaten;
        beaten = 1'b0;
        for (int h = 0; h < k; h++) begin
          beaten |= req[h] && addr[h][8] == addr[k][8];
        end
        check(grant[k] == (req[k] && !beaten), $sformatf("grant of requester %0d", k));
      end
      if ($countones(grant) > 1) same_cycle++;

      // reads see the writes granted before them
      if (grant[1]) begin
        seed_expected.push_back(memory[addr[1]]);
        seed_due.push_back(cycle + 2);
      end
      if (grant[2]) begin
        sample_expected.push_back(memory[addr[2]]);
        sample_due.push_back(cycle + 2);
      end
      if (grant[0]) memory[addr[0]] |= data[0];
      if (grant[3]) memory[addr[3]] |= data[3];
      for (int k = 0; k < 4; k++) grants[k] += grant[k];

      @(negedge clk);
      for (int k = 0; k < 4; k++) begin
        if (grant[k]) req[k] = 1'b0;
      end
    end
    req = '0;
    repeat (3) @(negedge clk);
    $display("%s: grants %0d %0d %0d %0d, %0d failures", name, grants[0], grants[1], grants[2], grants[3],
             failed - start_failed);
  endtask

  // TESTS

  initial begin
    for (int a = 0; a < TREE_WORDS; a++) memory[a] = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    run("light", 5000, '{10, 10, 10, 10});
    run("scaler and evaluator writes", 5000, '{30, 0, 0, 60});
    run("busy", 20000, '{60, 60, 60, 60});
    run("reads", 20000, '{5, 90, 90, 20});

    $display("%0d cycles with two grants", same_cycle);
    check(same_cycle > 0, "different banks served in one cycle");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
