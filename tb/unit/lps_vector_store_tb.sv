// Unit testbench of the vector store: bank priority, read timing and half-word writes.
`timescale 1ns / 1ps

module lps_vector_store_tb;
  import lps_pkg::*;

  localparam int WATCHDOG_CYCLES = 200000;
  localparam int BANKS = VECTOR_WORDS / 256;

  // DEVICE UNDER TEST

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         seed_read_req = 1'b0;
  logic [10:0]  seed_read_addr = '0;
  logic         seed_read_grant;
  logic         seed_read_valid;
  logic [127:0] seed_read_data;
  logic         vector_write_req = 1'b0;
  logic [10:0]  vector_write_addr = '0;
  logic [1:0]   vector_write_mask = '0;
  logic [127:0] vector_write_data = '0;
  logic         vector_write_grant;

  lps_vector_store dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .seed_read_req      (seed_read_req),
    .seed_read_addr     (seed_read_addr),
    .seed_read_grant    (seed_read_grant),
    .seed_read_valid    (seed_read_valid),
    .seed_read_data     (seed_read_data),
    .vector_write_req   (vector_write_req),
    .vector_write_addr  (vector_write_addr),
    .vector_write_mask  (vector_write_mask),
    .vector_write_data  (vector_write_data),
    .vector_write_grant (vector_write_grant)
  );

  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The kit's SRAM model ORs a write into the old word, so every SRAM starts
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

  logic [127:0] memory [VECTOR_WORDS];
  logic [127:0] read_expected [$];
  int           read_due [$];
  int           rmw_bank = -1;
  int           rmw_until = -1;                  // last cycle the bank is held
  int           reads = 0;
  int           whole_writes = 0;
  int           half_writes = 0;
  int           seed_wait = 0;
  int           write_wait = 0;
  int           longest_wait = 0;

  function automatic logic [10:0] random_address(input int hot_bank);
    int bank;
    bank = (hot_bank >= 0 && $urandom_range(1)) ? hot_bank : $urandom_range(BANKS - 1);
    return 11'({bank[2:0], 8'($urandom_range(hot_bank >= 0 ? 7 : 255))});
  endfunction

  task automatic run(input string name, input int cycles, input int read_percent, input int write_percent,
                     input int hot_bank);
    int start_failed;
    start_failed = failed;
    repeat (cycles) begin
      // requests held until granted
      if (!seed_read_req && $urandom_range(99) < read_percent) begin
        seed_read_req = 1'b1;
        seed_read_addr = random_address(hot_bank);
        seed_wait = 0;
      end
      if (!vector_write_req && $urandom_range(99) < write_percent) begin
        vector_write_req = 1'b1;
        vector_write_addr = random_address(hot_bank);
        vector_write_mask = 2'($urandom_range(1, 3));
        vector_write_data = {$urandom, $urandom, $urandom, $urandom};
        write_wait = 0;
      end
      #0.1;

      // read return
      if (read_due.size() != 0 && read_due[0] == cycle) begin
        logic [127:0] data;
        void'(read_due.pop_front());
        data = read_expected.pop_front();
        check(seed_read_valid, "seed_read_valid two cycles after the grant");
        check(seed_read_data == data, $sformatf("read data %h, expected %h", seed_read_data, data));
      end else begin
        check(!seed_read_valid, "no seed_read_valid without a grant two cycles before");
      end

      // arbitration
      begin
        bit held;
        bit seed_first;
        held = cycle <= rmw_until;
        seed_first = seed_read_req && !(held && rmw_bank == int'(seed_read_addr[10:8]));
        check(seed_read_grant == seed_first, "seed read granted unless its bank is held");
        check(vector_write_grant == (vector_write_req && !held
                                     && !(seed_read_req && seed_read_addr[10:8] == vector_write_addr[10:8])),
              "scaler write granted only on a free bank with no seed read");
      end

      // grants at the coming edge
      if (seed_read_grant) begin
        read_expected.push_back(memory[seed_read_addr]);
        read_due.push_back(cycle + 2);
        reads++;
      end
      if (vector_write_grant) begin
        for (int h = 0; h < 2; h++) begin
          if (vector_write_mask[h]) begin
            memory[vector_write_addr][64*h +: 64] |= vector_write_data[64*h +: 64];
          end
        end
        if (vector_write_mask != 2'b11) begin
          rmw_bank = vector_write_addr[10:8];
          rmw_until = cycle + 2;
          half_writes++;
        end else begin
          whole_writes++;
        end
      end

      if (seed_read_req) seed_wait++;
      if (vector_write_req) write_wait++;
      if (seed_wait > longest_wait) longest_wait = seed_wait;
      if (write_wait > longest_wait) longest_wait = write_wait;

      @(negedge clk);
      if (seed_read_grant) seed_read_req = 1'b0;
      if (vector_write_grant) vector_write_req = 1'b0;
    end
    seed_read_req = 1'b0;
    vector_write_req = 1'b0;
    $display("%s: %0d reads, %0d whole and %0d half writes, %0d failures", name, reads, whole_writes,
             half_writes, failed - start_failed);
  endtask

  // TESTS

  initial begin
    for (int a = 0; a < VECTOR_WORDS; a++) memory[a] = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    run("writes only", 2000, 0, 60, -1);
    run("mixed", 20000, 50, 50, -1);
    run("one hot bank, eight words", 20000, 70, 70, 2);
    run("busy", 20000, 100, 100, -1);

    // every word read back at the end
    repeat (4) @(negedge clk);
    for (int a = 0; a < VECTOR_WORDS; a++) begin
      seed_read_req = 1'b1;
      seed_read_addr = 11'(a);
      #0.1;
      check(seed_read_grant, "idle store grants a read");
      @(negedge clk);
      seed_read_req = 1'b0;
      @(negedge clk);
      #0.1;
      check(seed_read_valid && seed_read_data == memory[a], $sformatf("word %0d at the end", a));
    end

    $display("longest wait for a grant %0d cycles", longest_wait);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
