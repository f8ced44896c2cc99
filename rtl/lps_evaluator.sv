// Depth refinement of one lower-rung CTU: builds seed, split and merge trees, costs them and writes the winner.
module lps_evaluator
  import lps_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   ctu_start,
  output logic                   ctu_start_ready,
  input  logic [127:0]           ctu_samples,
  input  logic [7:0]             ctu_depth_map,
  input  logic [15:0]            ctu_lambda,
  input  logic [31:0]            ctu_rate,
  input  logic [8:0]             ctu_tree_addr,
  input  logic [LANES-1:0]       satd_valid,
  input  logic [LANES-1:0][20:0] satd,
  output logic                   tree_write_req,
  output logic [8:0]             tree_write_addr,
  output logic [127:0]           tree_write_data,
  input  logic                   tree_write_grant,
  output logic                   result_valid,
  output logic [1:0]             result_candidate,
  output logic [31:0]            result_cost
);

  // Trees are held as the 21 split flags of the CTU header (root, quadrants,
  // sixteen 16x16 nodes). Any flag set expands to a legal tree.

  // A block SATD is at most 130944, so 17 bits hold it. The largest cost,
  // 96 x 130944 + ((65535 x 16320 + 128) >> 8), still fits in 24 bits.
  localparam int SATD_BITS = 17;
  localparam int GROUP_BITS = SATD_BITS + $clog2(LANES);
  localparam int LOWER_BITS = 9 + $clog2(LANES);
  localparam int UPPER_BITS = SATD_BITS - 9 + $clog2(LANES);
  localparam int COST_BITS = 24;
  localparam int TERM_BITS = 22;
  localparam int GROUPS_PER_CANDIDATE = 96 / LANES;
  localparam int GROUP_COUNT_BITS = $clog2(GROUPS_PER_CANDIDATE);

  // Nodes are numbered in z-order, blocks in raster order.
  function automatic int block_of(int node, int corner);
    return 8 * (4 * (node / 8) + 2 * ((node / 2) % 2) + corner / 2) + 4 * ((node / 4) % 2) + 2 * (node % 2) + corner % 2;
  endfunction

  // Depth bits of the sixteen 16x16 nodes. The trees are kept in this
  // vector form throughout, which keeps the code that Verilator generates
  // small.
  function automatic logic [15:0] quadrant_nodes(logic [3:0] quadrant);
    return {{4{quadrant[3]}}, {4{quadrant[2]}}, {4{quadrant[1]}}, {4{quadrant[0]}}};
  endfunction

  function automatic logic [15:0] depth_high(logic [4:0] split);
    return {16{split[0]}} & quadrant_nodes(split[4:1]);
  endfunction

  function automatic logic [15:0] depth_low(logic [20:0] split);
    return {16{split[0]}} & (~quadrant_nodes(split[4:1]) | split[20:5]);
  endfunction

  function automatic logic [127:0] tree_word(logic [20:0] split);
    logic [15:0]  high;
    logic [15:0]  low;
    logic [127:0] word;
    high = depth_high(split[4:0]);
    low = depth_low(split);
    for (int n = 0; n < 16; n++) begin
      for (int k = 0; k < 4; k++) begin
        word[2*block_of(n, k) +: 2] = {high[n], low[n]};
      end
    end
    return word;
  endfunction

  // BUILD CONTROL

  logic       start_accept;
  logic [3:0] build_count;                       // 0 idle, 1 to 11 build steps
  logic [3:0] build_count_next;
  logic       fill_slot;
  logic       fill_slot_next;
  logic       write_slot;
  logic       write_slot_next;
  logic       accumulate_slot;
  logic       accumulate_slot_next;
  logic [1:0] slot_count;
  logic [1:0] slot_count_next;
  logic       control_clk;
  logic       control_enable;

  assign ctu_start_ready = (slot_count != 2'd2) & (build_count == 4'd0);
  assign start_accept = ctu_start & ctu_start_ready;
  assign result_valid = tree_write_req & tree_write_grant;

  always_comb begin
    build_count_next = build_count;
    if (!rst_n || clear) begin
      build_count_next = '0;
    end else if (start_accept || build_count == 4'd11) begin
      build_count_next = {3'd0, start_accept};
    end else if (build_count != 4'd0) begin
      build_count_next = build_count + 4'd1;
    end
  end

  always_comb begin
    slot_count_next = slot_count;
    if (!rst_n || clear) begin
      slot_count_next = '0;
    end else begin
      slot_count_next = slot_count + 2'(start_accept) - 2'(result_valid);
    end
  end

  always_comb begin
    fill_slot_next = fill_slot;
    if (!rst_n || clear) begin
      fill_slot_next = 1'b0;
    end else if (build_count == 4'd11) begin
      fill_slot_next = ~fill_slot;
    end
  end

  always_comb begin
    write_slot_next = write_slot;
    if (!rst_n || clear) begin
      write_slot_next = 1'b0;
    end else if (result_valid) begin
      write_slot_next = ~write_slot;
    end
  end

  // OPERAND REGISTERS

  logic         operand_clk;
  logic [127:0] samples;
  logic [7:0]   depth_map;
  logic [15:0]  lambda;
  logic [31:0]  rate;

  lps_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (start_accept),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    samples <= ctu_samples;
    depth_map <= ctu_depth_map;
    lambda <= ctu_lambda;
    rate <= ctu_rate;
  end

  // CO-LOCATED TREE

  logic [63:0] split_blocks;                     // depth 2 or 3, in node order
  logic [63:0] full_blocks;                      // depth 3, in node order
  logic [20:0] colocated_next;
  logic        colocated_clk;
  logic [20:0] colocated;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      for (int k = 0; k < 4; k++) begin
        split_blocks[4*n + k] = samples[2*block_of(n, k) + 1];
        full_blocks[4*n + k] = &samples[2*block_of(n, k) +: 2];
      end
    end

    colocated_next[0] = |samples;
    for (int q = 0; q < 4; q++) begin
      colocated_next[1 + q] = |split_blocks[16*q +: 16];
    end
    for (int n = 0; n < 16; n++) begin
      colocated_next[5 + n] = |full_blocks[4*n +: 4];
    end
  end

  lps_clock_gate u_colocated_gate (
    .clk       (clk),
    .enable    (build_count == 4'd1),
    .scan_en   (scan_en),
    .gated_clk (colocated_clk)
  );

  always_ff @(posedge colocated_clk) begin
    colocated <= colocated_next;
  end

  // SEED, SPLIT AND MERGE

  // K is uniform over each 16x16 node, so the depth map is applied per node.
  logic [15:0]      colocated_high;
  logic [15:0]      colocated_low;
  logic [15:0][1:0] mapped_depth;
  logic [20:0]      seed_next;
  logic [20:1]      split_next;
  logic [4:0]       merge_next;

  always_comb begin
    seed_next = '0;
    colocated_high = depth_high(colocated[4:0]);
    colocated_low = depth_low(colocated);
    for (int n = 0; n < 16; n++) begin
      mapped_depth[n] = depth_map[2*{colocated_high[n], colocated_low[n]} +: 2];
      seed_next[0] = seed_next[0] | (|mapped_depth[n]);
      seed_next[1 + n/4] = seed_next[1 + n/4] | mapped_depth[n][1];
      seed_next[5 + n] = &mapped_depth[n];
    end

    for (int q = 0; q < 4; q++) begin
      split_next[1 + q] = seed_next[1 + q] | (seed_next[0] & colocated[0]);
    end
    for (int n = 0; n < 16; n++) begin
      split_next[5 + n] = seed_next[5 + n] | (seed_next[1 + n/4] & colocated[1 + n/4]);
    end

    merge_next[0] = seed_next[0] & (|seed_next[4:1] | |colocated[4:1]);
    for (int q = 0; q < 4; q++) begin
      merge_next[1 + q] = seed_next[1 + q] & (|seed_next[5 + 4*q +: 4] | |colocated[5 + 4*q +: 4]);
    end
  end

  // CONTEXT SLOTS

  // The split tree always divides the root, and the merge tree joins every
  // depth-3 group because no block of K lies deeper than 3. Those flags are
  // constant and are not stored.
  logic [1:0][20:0]                slot_seed;
  logic [1:0][20:1]                slot_split;
  logic [1:0][4:0]                 slot_merge;
  logic [1:0][8:0]                 slot_addr;
  logic [1:0][2:0][TERM_BITS-1:0]  slot_term;
  logic [TERM_BITS-1:0]            term_next;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        tree_clk;
    logic [20:0] seed;
    logic [20:1] split;
    logic [4:0]  merge;
    logic        addr_clk;
    logic [8:0]  addr;

    lps_clock_gate u_tree_gate (
      .clk       (clk),
      .enable    ((build_count == 4'd2) & (fill_slot == 1'(s))),
      .scan_en   (scan_en),
      .gated_clk (tree_clk)
    );

    always_ff @(posedge tree_clk) begin
      seed <= seed_next;
      split <= split_next;
      merge <= merge_next;
    end

    assign slot_seed[s] = seed;
    assign slot_split[s] = split;
    assign slot_merge[s] = merge;

    lps_clock_gate u_addr_gate (
      .clk       (clk),
      .enable    (start_accept & (fill_slot == 1'(s))),
      .scan_en   (scan_en),
      .gated_clk (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr <= ctu_tree_addr;
    end

    assign slot_addr[s] = addr;

    for (genvar c = 0; c < 3; c++) begin : g_term
      logic                 term_clk;
      logic [TERM_BITS-1:0] term;

      lps_clock_gate u_term_gate (
        .clk       (clk),
        .enable    ((build_count == 4'(9 + c)) & (fill_slot == 1'(s))),
        .scan_en   (scan_en),
        .gated_clk (term_clk)
      );

      always_ff @(posedge term_clk) begin
        term <= term_next;
      end

      assign slot_term[s][c] = term;
    end
  end

  function automatic logic [20:0] candidate_tree(logic slot, logic [1:0] candidate);
    logic [20:0] split;
    case (candidate)
      2'd0: split = slot_seed[slot];
      2'd1: split = {slot_split[slot], 1'b1};
      default: split = {16'd0, slot_merge[slot]};
    endcase
    return split;
  endfunction

  // CANDIDATE BITS

  // One candidate a cycle enters at build step 3 (seed, split, merge), and
  // every stage below loads on each later step. The selected tree is
  // registered first to keep the slot select off the rate adders.
  logic        bits_clk;
  logic [20:0] bits_tree;
  logic [11:0] quadrant_next [4];
  logic [11:0] quadrant_bits [4];
  logic        root_split;
  logic [12:0] half_bits [2];
  logic [13:0] bits;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quadrant_next[q] = {4'd0, rate[15:8]};
      if (bits_tree[1 + q]) begin
        quadrant_next[q] = '0;
        for (int s = 0; s < 4; s++) begin
          quadrant_next[q] = quadrant_next[q] + (bits_tree[5 + 4*q + s] ? {2'd0, rate[31:24], 2'd0} : {4'd0, rate[23:16]});
        end
      end
    end
  end

  lps_clock_gate u_bits_gate (
    .clk       (clk),
    .enable    (build_count >= 4'd3),
    .scan_en   (scan_en),
    .gated_clk (bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    bits_tree <= candidate_tree(fill_slot, 2'(build_count - 4'd3));
    quadrant_bits <= quadrant_next;
    root_split <= bits_tree[0];
    half_bits[0] <= root_split ? 13'(quadrant_bits[0]) + 13'(quadrant_bits[1]) : {5'd0, rate[7:0]};
    half_bits[1] <= root_split ? 13'(quadrant_bits[2]) + 13'(quadrant_bits[3]) : 13'd0;
    bits <= 14'(half_bits[0]) + 14'(half_bits[1]);
  end

  // LAMBDA PRODUCT

  // Lambda and the bits are both split in halves, so the first stage holds
  // four 8x7 products. The second stage adds them below and above bit 15
  // (the rounding constant goes into the lower sum), and the third joins
  // the two sums.
  logic [14:0] product_low_low;                 // lambda half, bits half
  logic [14:0] product_low_high;
  logic [14:0] product_high_low;
  logic [14:0] product_high_high;
  logic [8:0]  product_lower;
  logic [15:0] product_upper;

  always_ff @(posedge bits_clk) begin
    product_low_low <= 15'(lambda[7:0] * bits[6:0]);
    product_low_high <= 15'(lambda[7:0] * bits[13:7]);
    product_high_low <= 15'(lambda[15:8] * bits[6:0]);
    product_high_high <= 15'(lambda[15:8] * bits[13:7]);
    product_lower <= 9'((17'(product_low_low) + {2'd0, product_low_high[7:0], 7'd0} + {2'd0, product_high_low[6:0], 8'd0} + 17'd128) >> 8);
    product_upper <= 16'(product_low_high[14:8]) + 16'(product_high_low[14:7]) + 16'(product_high_high);
  end

  assign term_next = TERM_BITS'({product_upper + 16'(product_lower[8:7]), product_lower[6:0]});

  // GROUP ARRIVAL

  logic                        group_arrival;
  logic [GROUP_COUNT_BITS-1:0] group_count;     // group within the candidate
  logic [GROUP_COUNT_BITS-1:0] group_count_next;
  logic [1:0]                  candidate_count;
  logic [1:0]                  candidate_count_next;
  logic                        candidate_last;
  logic [LOWER_BITS-1:0]       group_lower;
  logic [UPPER_BITS-1:0]       group_upper;

  assign group_arrival = satd_valid[0];
  assign candidate_last = group_count == GROUP_COUNT_BITS'(GROUPS_PER_CANDIDATE - 1);

  always_comb begin
    group_count_next = group_count;
    if (!rst_n || clear) begin
      group_count_next = '0;
    end else if (group_arrival) begin
      group_count_next = candidate_last ? '0 : group_count + 1'b1;
    end
  end

  always_comb begin
    candidate_count_next = candidate_count;
    if (!rst_n || clear) begin
      candidate_count_next = '0;
    end else if (group_arrival && candidate_last) begin
      candidate_count_next = (candidate_count == 2'd2) ? 2'd0 : candidate_count + 2'd1;
    end
  end

  always_comb begin
    accumulate_slot_next = accumulate_slot;
    if (!rst_n || clear) begin
      accumulate_slot_next = 1'b0;
    end else if (group_arrival && candidate_last && candidate_count == 2'd2) begin
      accumulate_slot_next = ~accumulate_slot;
    end
  end

  // Each lane result is split at bit 9, so a group adds two short columns
  // of four instead of one 17-bit column.
  always_comb begin
    group_lower = '0;
    group_upper = '0;
    for (int k = 0; k < LANES; k++) begin
      group_lower = group_lower + LOWER_BITS'(satd[k][8:0]);
      group_upper = group_upper + UPPER_BITS'(satd[k][SATD_BITS-1:9]);
    end
  end

  // GROUP SUM

  // A lane needs eight beats for a block, so groups arrive at least eight
  // cycles apart. The group registers therefore hold while the sum and the
  // two accumulator halves below use them.
  logic                  group_clk;
  logic [LOWER_BITS-1:0] group_lower_sum;
  logic [UPPER_BITS-1:0] group_upper_sum;
  logic [TERM_BITS-1:0]  group_term;
  logic                  group_first;
  logic                  group_last;
  logic [1:0]            group_candidate;
  logic                  group_slot;
  logic                  group_valid;
  logic                  group_valid_next;
  logic                  sum_clk;
  logic [GROUP_BITS-1:0] group_sum;
  logic                  sum_valid;
  logic                  sum_valid_next;

  lps_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (group_arrival),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_lower_sum <= group_lower;
    group_upper_sum <= group_upper;
    group_term <= slot_term[accumulate_slot][candidate_count];
    group_first <= group_count == '0;
    group_last <= candidate_last;
    group_candidate <= candidate_count;
    group_slot <= accumulate_slot;
  end

  lps_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (group_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    group_sum <= {group_upper_sum, 9'd0} + GROUP_BITS'(group_lower_sum);
  end

  always_comb begin
    group_valid_next = group_valid;
    sum_valid_next = sum_valid;
    if (!rst_n || clear) begin
      group_valid_next = 1'b0;
      sum_valid_next = 1'b0;
    end else begin
      group_valid_next = group_arrival;
      sum_valid_next = group_valid;
    end
  end

  // ACCUMULATOR

  // The first group of a candidate starts from its lambda term, so the
  // accumulator holds the full cost after the last group. The lower half
  // adds first and its carry goes into the upper half a cycle later.
  logic [11:0] lower_base;
  logic        lower_clk;
  logic [11:0] cost_lower;
  logic        cost_carry;
  logic        carry_valid;
  logic        carry_valid_next;
  logic [11:0] upper_base;
  logic        upper_clk;
  logic [11:0] cost_upper;
  logic        cost_done;
  logic        cost_done_next;
  logic [COST_BITS-1:0] cost;

  assign lower_base = group_first ? group_term[11:0] : cost_lower;
  assign upper_base = group_first ? 12'(group_term[TERM_BITS-1:12]) : cost_upper;

  lps_clock_gate u_lower_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    {cost_carry, cost_lower} <= 13'(lower_base) + 13'(group_sum[11:0]);
  end

  lps_clock_gate u_upper_gate (
    .clk       (clk),
    .enable    (carry_valid),
    .scan_en   (scan_en),
    .gated_clk (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    cost_upper <= upper_base + 12'(group_sum[GROUP_BITS-1:12]) + 12'(cost_carry);
  end

  always_comb begin
    carry_valid_next = carry_valid;
    cost_done_next = cost_done;
    if (!rst_n || clear) begin
      carry_valid_next = 1'b0;
      cost_done_next = 1'b0;
    end else begin
      carry_valid_next = sum_valid;
      cost_done_next = carry_valid & group_last;
    end
  end

  assign cost = {cost_upper, cost_lower};

  // BEST CANDIDATE

  // The winner's tree is kept with its cost, so the write request follows
  // the last compare directly.
  logic                 best_load;
  logic                 best_clk;
  logic [COST_BITS-1:0] best_cost;
  logic [1:0]           best_candidate;
  logic [20:0]          best_tree;

  assign best_load = cost_done & ((group_candidate == 2'd0) | (cost < best_cost));

  lps_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (best_load),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_cost <= cost;
    best_candidate <= group_candidate;
    best_tree <= candidate_tree(group_slot, group_candidate);
  end

  assign result_candidate = best_candidate;
  assign result_cost = 32'(best_cost);

  // TREE WRITE

  logic tree_write_req_next;

  always_comb begin
    tree_write_req_next = tree_write_req;
    if (!rst_n || clear) begin
      tree_write_req_next = 1'b0;
    end else if (cost_done && group_candidate == 2'd2) begin
      tree_write_req_next = 1'b1;
    end else if (tree_write_grant) begin
      tree_write_req_next = 1'b0;
    end
  end

  assign tree_write_addr = slot_addr[write_slot];
  assign tree_write_data = tree_word(best_tree);

  // CONTROL CLOCK GATE

  // Each valid bit copies the one above it, so it loads while either is
  // set. The counters load on the build steps and on the accepts and the
  // write, and the tree request sets on cost_done and clears on the write.
  assign control_enable = !rst_n | clear | (build_count != 4'd0)
                        | group_valid | sum_valid | carry_valid | cost_done
                        | result_valid | group_arrival | start_accept;

  lps_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    build_count <= build_count_next;
    slot_count <= slot_count_next;
    fill_slot <= fill_slot_next;
    write_slot <= write_slot_next;
    group_count <= group_count_next;
    candidate_count <= candidate_count_next;
    accumulate_slot <= accumulate_slot_next;
    group_valid <= group_valid_next;
    sum_valid <= sum_valid_next;
    carry_valid <= carry_valid_next;
    cost_done <= cost_done_next;
    tree_write_req <= tree_write_req_next;
  end

  // ASSERTIONS

  // Closed control gate
  always @(posedge clk) begin
    if (rst_n && !control_enable) begin
      assert ({build_count_next, slot_count_next, fill_slot_next, write_slot_next,
               group_count_next, candidate_count_next, accumulate_slot_next,
               group_valid_next, sum_valid_next, carry_valid_next, cost_done_next,
               tree_write_req_next}
              == {build_count, slot_count, fill_slot, write_slot,
                  group_count, candidate_count, accumulate_slot,
                  group_valid, sum_valid, carry_valid, cost_done,
                  tree_write_req});
    end
  end

  // Every set of flags expands to a legal tree, so only the distance to K
  // is checked. A node is two or more apart when the deeper one is at 2 or
  // 3 and the other at 0, or at 3 and 1.
  function automatic logic within_one(logic [20:0] tree, logic [20:0] reference);
    logic [15:0] tree_high;
    logic [15:0] tree_low;
    logic [15:0] reference_high;
    logic [15:0] reference_low;
    logic [15:0] far;
    tree_high = depth_high(tree[4:0]);
    tree_low = depth_low(tree);
    reference_high = depth_high(reference[4:0]);
    reference_low = depth_low(reference);
    far = (~tree_high & reference_high & (~tree_low | reference_low))
        | (~reference_high & tree_high & (~reference_low | tree_low));
    return far == '0;
  endfunction

  logic [2:0] check_pass;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      check_pass[c] = within_one(candidate_tree(fill_slot, 2'(c)), colocated);
    end
  end

  // The candidates are checked in the cycle after they load, while K is
  // still held.
  always_ff @(posedge clk) begin
    assert (build_count != 4'd3 || check_pass == 3'b111);
  end

  // Every lane delivers its group in the same cycle, and a group only
  // arrives for a CTU that has been started.
  always_ff @(posedge clk) begin
    assert (!rst_n || satd_valid == '0 || satd_valid == '1);
    assert (!rst_n || !group_arrival || slot_count != 2'd0);
  end

  // The group registers must hold until the upper half has added, and the
  // first group of a CTU must not arrive before its seed term is built.
  always_ff @(posedge clk) begin
    assert (!rst_n || !group_arrival || !(group_valid || sum_valid || carry_valid));
    assert (!rst_n || !group_arrival || group_count != '0 || candidate_count != 2'd0
            || build_count == 4'd0 || fill_slot != accumulate_slot);
  end

  // The tree is written at most 10 cycles after the last group arrives,
  // which keeps the 26-cycle limit from the last sample beat.
  logic [3:0] write_age;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_age <= '0;
    end else if (group_arrival && candidate_last && candidate_count == 2'd2) begin
      write_age <= 4'd1;
    end else if (result_valid) begin
      write_age <= '0;
    end else if (write_age != 4'd0) begin
      write_age <= write_age + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    assert (write_age <= 4'd10);
  end

endmodule
