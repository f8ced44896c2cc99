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
  localparam int COST_BITS = 24;
  localparam int TERM_BITS = 22;
  localparam int GROUPS_PER_CANDIDATE = 96 / LANES;
  localparam int GROUP_COUNT_BITS = $clog2(GROUPS_PER_CANDIDATE);

  function automatic int quadrant_of(int block);
    return 2 * (block / 32) + (block % 8) / 4;
  endfunction

  function automatic int node_of(int block);
    return 4 * quadrant_of(block) + 2 * ((block / 16) % 2) + ((block % 8) / 2) % 2;
  endfunction

  function automatic logic [127:0] tree_word(logic [20:0] split);
    logic [127:0] word;
    for (int b = 0; b < 64; b++) begin
      word[2*b+1] = split[0] & split[1 + quadrant_of(b)];
      word[2*b] = split[0] & (~split[1 + quadrant_of(b)] | split[5 + node_of(b)]);
    end
    return word;
  endfunction

  // BUILD CONTROL

  logic       start_accept;
  logic [3:0] build_count;                       // 0 idle, 1 to 8 build steps
  logic       fill_slot;
  logic       write_slot;
  logic       accumulate_slot;
  logic [1:0] slot_count;

  assign ctu_start_ready = (slot_count != 2'd2) & (build_count == 4'd0);
  assign start_accept = ctu_start & ctu_start_ready;
  assign result_valid = tree_write_req & tree_write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      build_count <= '0;
    end else if (start_accept || build_count == 4'd8) begin
      build_count <= {3'd0, start_accept};
    end else if (build_count != 4'd0) begin
      build_count <= build_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 2'(start_accept) - 2'(result_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fill_slot <= 1'b0;
    end else if (build_count == 4'd8) begin
      fill_slot <= ~fill_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_slot <= 1'b0;
    end else if (result_valid) begin
      write_slot <= ~write_slot;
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

  logic [20:0] colocated_next;
  logic        colocated_clk;
  logic [20:0] colocated;

  always_comb begin
    colocated_next = '0;
    for (int b = 0; b < 64; b++) begin
      colocated_next[0] = colocated_next[0] | (|samples[2*b +: 2]);
      colocated_next[1 + quadrant_of(b)] = colocated_next[1 + quadrant_of(b)] | samples[2*b+1];
      colocated_next[5 + node_of(b)] = colocated_next[5 + node_of(b)] | (&samples[2*b +: 2]);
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
  logic [15:0][1:0] colocated_depth;
  logic [15:0][1:0] mapped_depth;
  logic [20:0]      seed_next;
  logic [20:1]      split_next;
  logic [4:0]       merge_next;

  always_comb begin
    seed_next = '0;
    for (int n = 0; n < 16; n++) begin
      colocated_depth[n][1] = colocated[0] & colocated[1 + n/4];
      colocated_depth[n][0] = colocated[0] & (~colocated[1 + n/4] | colocated[5 + n]);
      mapped_depth[n] = depth_map[2*colocated_depth[n] +: 2];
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
        .enable    ((build_count == 4'(6 + c)) & (fill_slot == 1'(s))),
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

  // One candidate a cycle goes through the bits adders and the multiplier,
  // seed at build step 3, split at 4 and merge at 5.
  logic [1:0]       bits_candidate;
  logic [20:0]      bits_tree;
  logic [11:0]      quadrant_next [4];
  logic             quadrant_clk;
  logic [11:0]      quadrant_bits [4];
  logic             root_split;
  logic [13:0]      bits_next;
  logic             bits_clk;
  logic [13:0]      bits;

  assign bits_candidate = 2'(build_count - 4'd3);
  assign bits_tree = candidate_tree(fill_slot, bits_candidate);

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

  lps_clock_gate u_quadrant_gate (
    .clk       (clk),
    .enable    (build_count >= 4'd3 && build_count <= 4'd5),
    .scan_en   (scan_en),
    .gated_clk (quadrant_clk)
  );

  always_ff @(posedge quadrant_clk) begin
    quadrant_bits <= quadrant_next;
    root_split <= bits_tree[0];
  end

  assign bits_next = root_split ? 14'(quadrant_bits[0]) + 14'(quadrant_bits[1]) + 14'(quadrant_bits[2]) + 14'(quadrant_bits[3]) : {6'd0, rate[7:0]};

  lps_clock_gate u_bits_gate (
    .clk       (clk),
    .enable    (build_count >= 4'd4 && build_count <= 4'd6),
    .scan_en   (scan_en),
    .gated_clk (bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    bits <= bits_next;
  end

  // LAMBDA PRODUCT

  // The product is split at bit 7 of the bits so that each stage holds a
  // 16x7 multiply or the final add.
  logic        product_clk;
  logic [22:0] product_low;
  logic [22:0] product_high;

  lps_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (build_count >= 4'd5 && build_count <= 4'd7),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_low <= 23'(lambda) * 23'(bits[6:0]);
    product_high <= 23'(lambda) * 23'(bits[13:7]);
  end

  assign term_next = TERM_BITS'((30'(product_low) + {product_high, 7'd0} + 30'd128) >> 8);

  // GROUP ARRIVAL

  logic                        group_arrival;
  logic [GROUP_COUNT_BITS-1:0] group_count;     // group within the candidate
  logic [1:0]                  candidate_count;
  logic                        candidate_last;
  logic [GROUP_BITS-1:0]       group_total;

  assign group_arrival = satd_valid[0];
  assign candidate_last = group_count == GROUP_COUNT_BITS'(GROUPS_PER_CANDIDATE - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      group_count <= '0;
    end else if (group_arrival) begin
      group_count <= candidate_last ? '0 : group_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      candidate_count <= '0;
    end else if (group_arrival && candidate_last) begin
      candidate_count <= (candidate_count == 2'd2) ? 2'd0 : candidate_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      accumulate_slot <= 1'b0;
    end else if (group_arrival && candidate_last && candidate_count == 2'd2) begin
      accumulate_slot <= ~accumulate_slot;
    end
  end

  always_comb begin
    group_total = '0;
    for (int k = 0; k < LANES; k++) begin
      group_total = group_total + GROUP_BITS'(satd[k][SATD_BITS-1:0]);
    end
  end

  // GROUP SUM

  logic                  group_clk;
  logic [GROUP_BITS-1:0] group_sum;
  logic [TERM_BITS-1:0]  group_term;
  logic                  group_first;
  logic                  group_last;
  logic [1:0]            group_candidate;
  logic                  group_valid;

  lps_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (group_arrival),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_sum <= group_total;
    group_term <= slot_term[accumulate_slot][candidate_count];
    group_first <= group_count == '0;
    group_last <= candidate_last;
    group_candidate <= candidate_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= group_arrival;
    end
  end

  // ACCUMULATOR

  // The first group of a candidate starts from its lambda term, so the
  // accumulator holds the full cost after the last group. The term is
  // selected a cycle early to keep the slot select off the adder.
  logic [COST_BITS-1:0] accumulate_base;
  logic                 accumulate_clk;
  logic [COST_BITS-1:0] cost;
  logic [1:0]           cost_candidate;
  logic                 cost_done;

  assign accumulate_base = group_first ? COST_BITS'(group_term) : cost;

  lps_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (group_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    cost <= accumulate_base + COST_BITS'(group_sum);
    cost_candidate <= group_candidate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      cost_done <= 1'b0;
    end else begin
      cost_done <= group_valid & group_last;
    end
  end

  // BEST CANDIDATE

  logic                 best_load;
  logic                 best_clk;
  logic [COST_BITS-1:0] best_cost;
  logic [1:0]           best_candidate;
  logic                 finish;

  assign best_load = cost_done & ((cost_candidate == 2'd0) | (cost < best_cost));

  lps_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (best_load),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_cost <= cost;
    best_candidate <= cost_candidate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      finish <= 1'b0;
    end else begin
      finish <= cost_done & (cost_candidate == 2'd2);
    end
  end

  assign result_candidate = best_candidate;
  assign result_cost = 32'(best_cost);

  // TREE WRITE

  logic        winner_clk;
  logic [20:0] winner;

  lps_clock_gate u_winner_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    winner <= candidate_tree(write_slot, best_candidate);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tree_write_req <= 1'b0;
    end else if (finish) begin
      tree_write_req <= 1'b1;
    end else if (tree_write_grant) begin
      tree_write_req <= 1'b0;
    end
  end

  assign tree_write_addr = slot_addr[write_slot];
  assign tree_write_data = tree_word(winner);

  // ASSERTIONS

  // Legal when every node that holds a block at its own depth holds only
  // blocks at that depth.
  function automatic logic tree_legal(logic [127:0] word);
    logic [20:0] holds;
    logic [20:0] uniform;
    logic [4:0]  quadrant;
    logic [4:0]  node;
    holds = '0;
    uniform = '1;
    for (int b = 0; b < 64; b++) begin
      quadrant = 5'(1 + quadrant_of(b));
      node = 5'(5 + node_of(b));
      holds[0] = holds[0] | (word[2*b +: 2] == 2'd0);
      uniform[0] = uniform[0] & (word[2*b +: 2] == 2'd0);
      holds[quadrant] = holds[quadrant] | (word[2*b +: 2] == 2'd1);
      uniform[quadrant] = uniform[quadrant] & (word[2*b +: 2] == 2'd1);
      holds[node] = holds[node] | (word[2*b +: 2] == 2'd2);
      uniform[node] = uniform[node] & (word[2*b +: 2] == 2'd2);
    end
    return &(~holds | uniform);
  endfunction

  function automatic logic within_one(logic [127:0] word, logic [127:0] reference);
    logic near;
    near = 1'b1;
    for (int b = 0; b < 64; b++) begin
      near = near & ({1'b0, word[2*b +: 2]} <= {1'b0, reference[2*b +: 2]} + 3'd1) & ({1'b0, reference[2*b +: 2]} <= {1'b0, word[2*b +: 2]} + 3'd1);
    end
    return near;
  endfunction

  logic [127:0]      check_colocated;
  logic [2:0][127:0] check_tree;
  logic [2:0]        check_pass;

  always_comb begin
    check_colocated = tree_word(colocated);
    for (int c = 0; c < 3; c++) begin
      check_tree[c] = tree_word(candidate_tree(fill_slot, 2'(c)));
      check_pass[c] = tree_legal(check_tree[c]) & within_one(check_tree[c], check_colocated);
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
