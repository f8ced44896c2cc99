`timescale 1ns / 1ps

module lps_evaluator_tb;
  import lps_pkg::*;

  localparam int GROUPS = 288 / LANES;
  localparam int MAX_SATD = 130944;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   clear = 1'b0;
  logic                   ctu_start = 1'b0;
  logic                   ctu_start_ready;
  logic [127:0]           ctu_samples = '0;
  logic [7:0]             ctu_depth_map = '0;
  logic [15:0]            ctu_lambda = '0;
  logic [31:0]            ctu_rate = '0;
  logic [8:0]             ctu_tree_addr = '0;
  logic [LANES-1:0]       satd_valid = '0;
  logic [LANES-1:0][20:0] satd = '0;
  logic                   tree_write_req;
  logic [8:0]             tree_write_addr;
  logic [127:0]           tree_write_data;
  logic                   tree_write_grant;
  logic                   result_valid;
  logic [1:0]             result_candidate;
  logic [31:0]            result_cost;

  always #0.5 clk = ~clk;

  lps_evaluator dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .clear            (clear),
    .ctu_start        (ctu_start),
    .ctu_start_ready  (ctu_start_ready),
    .ctu_samples      (ctu_samples),
    .ctu_depth_map    (ctu_depth_map),
    .ctu_lambda       (ctu_lambda),
    .ctu_rate         (ctu_rate),
    .ctu_tree_addr    (ctu_tree_addr),
    .satd_valid       (satd_valid),
    .satd             (satd),
    .tree_write_req   (tree_write_req),
    .tree_write_addr  (tree_write_addr),
    .tree_write_data  (tree_write_data),
    .tree_write_grant (tree_write_grant),
    .result_valid     (result_valid),
    .result_candidate (result_candidate),
    .result_cost      (result_cost)
  );

  // GOLDEN MODEL

  typedef int blocks_t [64];

  typedef struct {
    logic [127:0] samples;
    logic [7:0]   depth_map;
    logic [15:0]  lambda;
    logic [31:0]  rate;
    logic [8:0]   addr;
    int           block_satd [288];
    logic [127:0] colocated;
    logic [127:0] tree;
    int           candidate;
    longint       cost;
  } ctu_t;

  function automatic int node_id(int b, int level);
    int side;
    side = 8 >> level;
    return ((b / 8) / side) * 8 + (b % 8) / side;
  endfunction

  function automatic blocks_t legalize(blocks_t values);
    blocks_t depth;
    for (int b = 0; b < 64; b++) begin
      depth[b] = 3;
      for (int level = 2; level >= 0; level--) begin
        logic leaf;
        leaf = 1'b1;
        for (int c = 0; c < 64; c++) begin
          if (node_id(c, level) == node_id(b, level) && values[c] > level) leaf = 1'b0;
        end
        if (leaf) depth[b] = level;
      end
    end
    return depth;
  endfunction

  function automatic logic [127:0] pack_tree(blocks_t depth);
    logic [127:0] word;
    for (int b = 0; b < 64; b++) word[2*b +: 2] = 2'(depth[b]);
    return word;
  endfunction

  function automatic blocks_t unpack_tree(logic [127:0] word);
    blocks_t depth;
    for (int b = 0; b < 64; b++) depth[b] = int'(word[2*b +: 2]);
    return depth;
  endfunction

  function automatic logic legal(blocks_t depth);
    for (int b = 0; b < 64; b++) begin
      for (int c = 0; c < 64; c++) begin
        if (node_id(c, depth[b]) == node_id(b, depth[b]) && depth[c] != depth[b]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic near(blocks_t a, blocks_t b);
    for (int i = 0; i < 64; i++) begin
      if (a[i] > b[i] + 1 || b[i] > a[i] + 1) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic longint tree_bits(blocks_t depth, logic [31:0] rate);
    longint bits;
    bits = 0;
    for (int b = 0; b < 64; b++) begin
      int side;
      side = 8 >> depth[b];
      if ((b % 8) % side == 0 && (b / 8) % side == 0) bits += longint'(rate[8*depth[b] +: 8]);
    end
    return bits;
  endfunction

  function automatic void golden(ref ctu_t ctu);
    blocks_t sample;
    blocks_t colocated;
    blocks_t mapped;
    blocks_t candidate [3];
    longint  cost [3];

    for (int b = 0; b < 64; b++) sample[b] = int'(ctu.samples[2*b +: 2]);
    colocated = legalize(sample);
    for (int b = 0; b < 64; b++) mapped[b] = int'(ctu.depth_map[2*colocated[b] +: 2]);
    candidate[0] = legalize(mapped);

    for (int b = 0; b < 64; b++) begin
      int  d;
      logic grow;
      d = candidate[0][b];
      grow = d < 3;
      for (int c = 0; c < 64; c++) begin
        if (d < 3 && node_id(c, d) == node_id(b, d) && colocated[c] < d) grow = 1'b0;
      end
      candidate[1][b] = grow ? d + 1 : d;
    end

    for (int b = 0; b < 64; b++) begin
      int  d;
      logic merge_ok;
      d = candidate[0][b];
      merge_ok = d > 0;
      for (int c = 0; c < 64; c++) begin
        if (d > 0 && node_id(c, d - 1) == node_id(b, d - 1) && (candidate[0][c] != d || colocated[c] > d)) merge_ok = 1'b0;
      end
      candidate[2][b] = merge_ok ? d - 1 : d;
    end

    for (int t = 0; t < 3; t++) begin
      longint satd_sum;
      satd_sum = 0;
      for (int m = 0; m < 96; m++) satd_sum += longint'(ctu.block_satd[96*t + m]);
      cost[t] = satd_sum + ((longint'(ctu.lambda) * tree_bits(candidate[t], ctu.rate) + 128) >>> 8);
    end

    ctu.candidate = 0;
    if (cost[1] < cost[ctu.candidate]) ctu.candidate = 1;
    if (cost[2] < cost[ctu.candidate]) ctu.candidate = 2;
    ctu.cost = cost[ctu.candidate];
    ctu.tree = pack_tree(candidate[ctu.candidate]);
    ctu.colocated = pack_tree(colocated);
  endfunction

  // STIMULUS

  function automatic logic [7:0] random_depth_map();
    logic [7:0] map;
    for (int i = 0; i < 4; i++) begin
      int d;
      d = i + int'($urandom_range(0, 2)) - 1;
      if (d < 0) d = 0;
      if (d > 3) d = 3;
      map[2*i +: 2] = 2'(d);
    end
    return map;
  endfunction

  function automatic logic [127:0] random_samples();
    logic [127:0] word;
    int           style;
    int           limit;
    style = int'($urandom_range(0, 3));
    limit = int'($urandom_range(0, 3));
    for (int b = 0; b < 64; b++) begin
      case (style)
        0: word[2*b +: 2] = 2'($urandom_range(0, 3));
        1: word[2*b +: 2] = 2'($urandom_range(0, limit));
        2: word[2*b +: 2] = ($urandom_range(0, 7) == 0) ? 2'($urandom_range(0, 3)) : 2'd0;
        default: word[2*b +: 2] = 2'(limit);
      endcase
    end
    return word;
  endfunction

  // Cost styles: 0 random, 1 equal SATD per candidate, 2 every block at
  // the largest SATD, 3 zero SATD.
  function automatic ctu_t random_ctu(int style);
    ctu_t ctu;
    ctu.samples = random_samples();
    ctu.depth_map = random_depth_map();
    ctu.lambda = ($urandom_range(0, 3) == 0) ? 16'd0 : 16'($urandom);
    ctu.rate = $urandom;
    ctu.addr = 9'($urandom);
    for (int n = 0; n < 96; n++) begin
      case (style)
        0: ctu.block_satd[n] = int'($urandom_range(0, MAX_SATD));
        1: ctu.block_satd[n] = int'($urandom_range(0, 2000));
        2: ctu.block_satd[n] = MAX_SATD;
        default: ctu.block_satd[n] = 0;
      endcase
      ctu.block_satd[96 + n] = (style == 0) ? int'($urandom_range(0, MAX_SATD)) : ctu.block_satd[n];
      ctu.block_satd[192 + n] = (style == 0) ? int'($urandom_range(0, MAX_SATD)) : ctu.block_satd[n];
    end
    if (style == 2) begin
      ctu.lambda = 16'hffff;
      ctu.rate = 32'hffffffff;
      ctu.samples = {64{2'd3}};
      ctu.depth_map = 8'b11_11_10_01;
    end
    golden(ctu);
    return ctu;
  endfunction

  // CHECKING

  int     passed = 0;
  int     failed = 0;
  int     cycle = 0;
  ctu_t   expected [$];
  ctu_t   started [$];
  int     last_group_cycle [$];
  int     start_gap = 0;
  int     group_gap = 0;
  int     grant_delay = 0;
  int     request_age = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(logic condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  assign tree_write_grant = tree_write_req && request_age >= grant_delay;

  always @(posedge clk) begin
    if (!tree_write_req || tree_write_grant) request_age <= 0;
    else request_age <= request_age + 1;
  end

  always @(posedge clk) begin
    if (result_valid) begin
      if (expected.size() == 0 || last_group_cycle.size() == 0) begin
        check(1'b0, "tree write with no CTU pending");
      end else begin
        ctu_t want;
        int   arrival;
        want = expected.pop_front();
        arrival = last_group_cycle.pop_front();
        check(tree_write_addr == want.addr, $sformatf("address %0d, expected %0d", tree_write_addr, want.addr));
        check(tree_write_data == want.tree, $sformatf("tree %h, expected %h", tree_write_data, want.tree));
        check(int'(result_candidate) == want.candidate, $sformatf("candidate %0d, expected %0d", result_candidate, want.candidate));
        check(longint'(result_cost) == want.cost, $sformatf("cost %0d, expected %0d", result_cost, want.cost));
        check(legal(unpack_tree(tree_write_data)), "written tree is not legal");
        check(near(unpack_tree(tree_write_data), unpack_tree(want.colocated)), "written tree is not within one depth of K");
        check(cycle - arrival <= 10, $sformatf("write %0d cycles after the last group", cycle - arrival));
      end
      grant_delay <= int'($urandom_range(0, 3));
    end
  end

  // DRIVERS

  // Inputs change on the falling edge, away from the clock gates' latches.
  task automatic start_ctu(ctu_t ctu);
    @(negedge clk);
    ctu_start = 1'b1;
    ctu_samples = ctu.samples;
    ctu_depth_map = ctu.depth_map;
    ctu_lambda = ctu.lambda;
    ctu_rate = ctu.rate;
    ctu_tree_addr = ctu.addr;
    while (!ctu_start_ready) @(negedge clk);
    @(negedge clk);
    ctu_start = 1'b0;
    ctu_samples = {4{$urandom}};
    started.push_back(ctu);
  endtask

  task automatic send_groups(ctu_t ctu, int first, int last);
    for (int g = first; g < last; g++) begin
      @(negedge clk);
      for (int k = 0; k < LANES; k++) satd[k] = 21'(ctu.block_satd[g * LANES + k]);
      satd_valid = '1;
      if (g == GROUPS - 1) last_group_cycle.push_back(cycle);
      @(negedge clk);
      satd_valid = '0;
      satd = '0;
      repeat (6 + group_gap) @(negedge clk);
    end
  endtask

  task automatic run_ctus(ctu_t list [$]);
    fork
      begin
        foreach (list[i]) begin
          repeat (start_gap) @(posedge clk);
          start_ctu(list[i]);
          expected.push_back(list[i]);
        end
      end
      begin
        foreach (list[i]) begin
          while (started.size() == 0) @(posedge clk);
          void'(started.pop_front());
          repeat (20) @(posedge clk);
          send_groups(list[i], 0, GROUPS);
        end
      end
    join
    repeat (20) @(posedge clk);
    check(expected.size() == 0, "CTUs left without a tree write");
  endtask

  task automatic reset_dut();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // TESTS

  initial begin
    ctu_t list [$];
    ctu_t ctu;

    reset_dut();
    check(ctu_start_ready && !tree_write_req, "ready after reset");

    // identity map over samples of 0 in columns 0 to 4 and 3 in 5 to 7
    ctu = random_ctu(0);
    ctu.depth_map = 8'b11_10_01_00;
    for (int b = 0; b < 64; b++) ctu.samples[2*b +: 2] = (b % 8 < 5) ? 2'd0 : 2'd3;
    golden(ctu);
    list.push_back(ctu);
    run_ctus(list);

    // random CTUs with starts as early as possible
    list.delete();
    for (int i = 0; i < 40; i++) list.push_back(random_ctu(int'($urandom_range(0, 3))));
    run_ctus(list);

    // late starts and wide group spacing
    list.delete();
    start_gap = 300;
    group_gap = 3;
    for (int i = 0; i < 8; i++) list.push_back(random_ctu(int'($urandom_range(0, 1))));
    run_ctus(list);
    start_gap = 0;
    group_gap = 0;

    // clear in the middle of a CTU, with the next CTU already started
    list.delete();
    for (int i = 0; i < 2; i++) list.push_back(random_ctu(0));
    start_ctu(list[0]);
    start_ctu(list[1]);
    check(!ctu_start_ready, "no room for a third CTU");
    started.delete();
    repeat (20) @(posedge clk);
    send_groups(list[0], 0, GROUPS / 2);
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    @(negedge clk);
    check(ctu_start_ready, "ready after clear");
    repeat (50) @(posedge clk);
    check(!tree_write_req, "no tree write after clear");
    list.delete();
    for (int i = 0; i < 6; i++) list.push_back(random_ctu(int'($urandom_range(0, 3))));
    run_ctus(list);

    // reset in the middle of a CTU
    list.delete();
    list.push_back(random_ctu(0));
    start_ctu(list[0]);
    started.delete();
    repeat (20) @(posedge clk);
    send_groups(list[0], 0, GROUPS - 1);
    reset_dut();
    list.delete();
    last_group_cycle.delete();
    for (int i = 0; i < 4; i++) list.push_back(random_ctu(int'($urandom_range(0, 3))));
    run_ctus(list);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
