`timescale 1ns / 1ps

module lps_seed_out_tb;
  import lps_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_pin_n = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  clear = 1'b0;
  logic                  hold = 1'b0;
  logic                  desc_valid = 1'b0;
  logic [2:0]            desc_rung = '0;
  logic [5:0]            desc_x = '0;
  logic [5:0]            desc_y = '0;
  logic                  desc_first = 1'b0;
  logic                  desc_last = 1'b0;
  logic                  desc_row_end = 1'b0;
  logic [8:0]            desc_tree_addr = '0;
  logic [10:0]           desc_vector_addr = '0;
  logic [3:0]            desc_column_mask = '0;
  logic [3:0]            desc_row_mask = '0;
  logic                  desc_ready;
  logic                  result_valid = 1'b0;
  logic [1:0]            result_candidate = '0;
  logic [31:0]           result_cost = '0;
  logic [2:0]            frame_channel = 3'd5;
  logic [3:0]            frame_number = 4'd9;
  logic                  tree_read_req;
  logic [8:0]            tree_read_addr;
  logic                  tree_read_grant;
  logic                  tree_read_valid = 1'b0;
  logic [127:0]          tree_read_data = '0;
  logic                  vector_read_req;
  logic [10:0]           vector_read_addr;
  logic                  vector_read_grant;
  logic                  vector_read_valid = 1'b0;
  logic [127:0]          vector_read_data = '0;
  logic                  seed_valid;
  logic                  seed_ready = 1'b0;
  logic                  seed_first;
  logic [127:0]          seed_data;
  logic [RUNGS-1:0][6:0] rows_sent;
  logic                  packet_in_progress;
  logic                  frame_drained;

  always #0.5 clk = ~clk;

  lps_seed_out dut (.*, .scan_en (1'b0));

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %0t %s", $time, what);
      end
    end
  endtask

  // STORES

  logic [127:0] tree_memory [512];
  logic [127:0] vector_memory [1536];
  logic [1:0]   tree_pipe = '0;
  logic [1:0]   vector_pipe = '0;
  logic [8:0]   tree_address_q;
  logic [10:0]  vector_address_q;

  assign tree_read_grant = tree_read_req && $urandom_range(0, 2) != 0;
  assign vector_read_grant = vector_read_req && $urandom_range(0, 2) != 0;

  always @(posedge clk) begin
    tree_pipe <= {tree_pipe[0], tree_read_req & tree_read_grant};
    vector_pipe <= {vector_pipe[0], vector_read_req & vector_read_grant};
    tree_address_q <= tree_read_addr;
    vector_address_q <= vector_read_addr;
    tree_read_valid <= tree_pipe[0];
    vector_read_valid <= vector_pipe[0];
    tree_read_data <= tree_pipe[0] ? tree_memory[tree_address_q] : 'x;
    vector_read_data <= vector_pipe[0] ? vector_memory[vector_address_q] : 'x;
  end

  // EXPECTED PACKETS

  typedef struct {
    int           rung;
    int           x;
    int           y;
    bit           first;
    bit           last;
    bit           row_end;
    int           tree_addr;
    int           vector_addr;
    logic [3:0]   column_mask;
    logic [3:0]   row_mask;
    logic [1:0]   candidate;
    logic [31:0]  cost;
  } packet_t;

  packet_t expected [$];
  packet_t pushed [$];
  int      beat = 0;
  int      packets = 0;
  int      drains = 0;
  int      sent_rows [RUNGS];
  bit      ready_random = 1;

  always @(negedge clk) begin
    seed_ready <= !ready_random || $urandom_range(0, 3) != 0;
  end

  always @(posedge clk) begin
    if (frame_drained) begin
      drains++;
    end
    if (seed_valid && seed_ready) begin
      packet_t p;
      logic [127:0] want;
      p = expected[0];
      check(seed_first == (beat == 0), "seed_first");
      if (beat == 0) begin
        want = '0;
        want[2:0] = frame_channel;
        want[5:3] = 3'(p.rung + 1);
        want[11:6] = 6'(p.x);
        want[17:12] = 6'(p.y);
        want[19:18] = p.candidate;
        want[51:20] = p.cost;
        want[52] = p.first;
        want[53] = p.last;
        want[57:54] = frame_number;
      end else if (beat == 1) begin
        want = tree_memory[p.tree_addr];
      end else begin
        int k;
        k = beat - 2;
        want = vector_memory[p.vector_addr + k];
        if (!(p.column_mask[2 * (k % 2)] && p.row_mask[k / 2])) begin
          want[63:0] = '0;
        end
        if (!(p.column_mask[2 * (k % 2) + 1] && p.row_mask[k / 2])) begin
          want[127:64] = '0;
        end
      end
      check(seed_data == want, $sformatf("packet %0d beat %0d", packets, beat));
      if (beat == 9) begin
        beat = 0;
        packets++;
        void'(expected.pop_front());
        if (p.row_end) begin
          sent_rows[p.rung]++;
        end
        if (p.last) begin
          sent_rows = '{default: 0};
        end
      end else begin
        beat++;
      end
    end
  end

  // rows_sent follows one cycle after the last beat
  int sent_rows_q [RUNGS];

  always @(negedge clk) begin
    if (rst_n) begin
      for (int r = 0; r < RUNGS; r++) begin
        check(rows_sent[r] == 7'(sent_rows_q[r]), "rows_sent");
      end
    end
    sent_rows_q = sent_rows;
  end

  // DESCRIPTORS AND RESULTS

  task automatic push(input bit last);
    packet_t p;
    p.rung = $urandom_range(0, RUNGS - 1);
    p.x = $urandom_range(0, 63);
    p.y = $urandom_range(0, 63);
    p.first = pushed.size() == 0 && expected.size() == 0;
    p.last = last;
    p.row_end = $urandom_range(0, 2) == 0;
    p.tree_addr = $urandom_range(0, 511);
    p.vector_addr = $urandom_range(0, 1536 - 8);
    p.column_mask = 4'($urandom);
    p.row_mask = 4'($urandom);
    p.candidate = 2'($urandom_range(0, 2));
    p.cost = $urandom;
    while (!desc_ready) begin
      @(negedge clk);
    end
    desc_valid = 1'b1;
    desc_rung = 3'(p.rung);
    desc_x = 6'(p.x);
    desc_y = 6'(p.y);
    desc_first = p.first;
    desc_last = p.last;
    desc_row_end = p.row_end;
    desc_tree_addr = 9'(p.tree_addr);
    desc_vector_addr = 11'(p.vector_addr);
    desc_column_mask = p.column_mask;
    desc_row_mask = p.row_mask;
    pushed.push_back(p);
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  task automatic finish_one();
    packet_t p;
    p = pushed.pop_front();
    result_valid = 1'b1;
    result_candidate = p.candidate;
    result_cost = p.cost;
    expected.push_back(p);
    @(negedge clk);
    result_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  int full_seen = 0;

  always @(posedge clk) begin
    if (!desc_ready) begin
      full_seen++;
    end
  end

  initial begin
    for (int i = 0; i < 512; i++) begin
      tree_memory[i] = {$urandom, $urandom, $urandom, $urandom};
    end
    for (int i = 0; i < 1536; i++) begin
      vector_memory[i] = {$urandom, $urandom, $urandom, $urandom};
    end
    sent_rows = '{default: 0};

    wait_cycles(3);
    check(!seed_valid, "seed_valid low in reset");
    rst_pin_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(3);

    // a frame of 60 packets with results in order, two CTUs in flight
    for (int n = 0; n < 60; n++) begin
      push(n == 59);
      if (pushed.size() == 2 || n == 59) begin
        wait_cycles($urandom_range(0, 30));
        finish_one();
      end
    end
    while (pushed.size() > 0) begin
      finish_one();
    end
    wait_cycles(400);
    check(packets == 60 && expected.size() == 0, "all packets sent");
    check(drains == 1, "frame drained once");
    check(!packet_in_progress && !seed_valid, "idle after the frame");

    // a full queue holds the descriptor port
    ready_random = 0;
    for (int n = 0; n < 4; n++) begin
      push(0);
    end
    wait_cycles(2);
    check(!desc_ready && full_seen > 0, "queue full");

    // hold stops new packets but not the one in progress
    hold = 1'b1;
    finish_one();
    wait_cycles(50);
    check(!seed_valid && !packet_in_progress, "hold before the first beat");
    hold = 1'b0;
    wait_cycles(2);
    check(packet_in_progress, "packet starts after hold");
    hold = 1'b1;
    wait_cycles(60);
    check(packets == 61 && !packet_in_progress, "packet in progress completes under hold");
    finish_one();
    wait_cycles(5);
    check(!seed_valid, "no packet under hold");

    // clear empties the queue
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    hold = 1'b0;
    pushed.delete();
    expected.delete();
    sent_rows = '{default: 0};
    wait_cycles(10);
    check(desc_ready && !seed_valid && !packet_in_progress, "cleared");

    // reset in the middle of a packet
    push(0);
    finish_one();
    wait_cycles(4);
    rst_pin_n = 1'b0;
    @(posedge clk);
    #0.1;
    check(!seed_valid, "seed_valid low at the first reset edge");
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    rst_pin_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    expected.delete();
    beat = 0;
    wait_cycles(20);
    check(!seed_valid && desc_ready, "idle after reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
