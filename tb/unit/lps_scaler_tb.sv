// Unit testbench of the scaler against a direct computation of every seed vector and top tree.
`timescale 1ns / 1ps

module lps_scaler_tb;
  import lps_pkg::*;

  localparam int WATCHDOG_CYCLES = 400000;

  // DEVICE UNDER TEST

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   clear = 1'b0;
  logic                   frame_accept = 1'b0;
  logic                   ctu_valid = 1'b0;
  logic                   ctu_ready;
  logic                   ctu_first = 1'b0;
  logic [127:0]           ctu_data = '0;
  logic [11:0]            top_width = '0;
  logic [11:0]            top_height = '0;
  logic [6:0]             top_cols = '0;
  logic [6:0]             top_rows = '0;
  logic [RUNGS-1:0][11:0] rung_width = '0;
  logic [RUNGS-1:0][11:0] rung_height = '0;
  logic [RUNGS-1:0][6:0]  rung_cols = '0;
  logic [RUNGS-1:0][6:0]  rung_rows = '0;
  logic [RUNGS-1:0][15:0] rung_ratio = '0;
  logic [RUNGS-1:0][21:0] rung_inv = '0;
  logic [RUNGS-1:0][10:0] vector_base = '0;
  logic [RUNGS-1:0][6:0]  rows_sent = '0;
  logic [6:0]             rows_evaluated_1 = '0;
  logic [6:0]             top_rows_scaled;
  logic                   scaler_write_req;
  logic [8:0]             scaler_write_addr;
  logic [127:0]           scaler_write_data;
  logic                   scaler_write_grant;
  logic                   vector_write_req;
  logic [10:0]            vector_write_addr;
  logic [1:0]             vector_write_mask;
  logic [127:0]           vector_write_data;
  logic                   vector_write_grant;
  logic                   tree_grant_enable = 1'b0;
  logic                   vector_grant_enable = 1'b0;

  assign scaler_write_grant = scaler_write_req & tree_grant_enable;
  assign vector_write_grant = vector_write_req & vector_grant_enable;

  lps_scaler dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .clear              (clear),
    .frame_accept       (frame_accept),
    .ctu_valid          (ctu_valid),
    .ctu_ready          (ctu_ready),
    .ctu_first          (ctu_first),
    .ctu_data           (ctu_data),
    .top_width          (top_width),
    .top_height         (top_height),
    .top_cols           (top_cols),
    .top_rows           (top_rows),
    .rung_width         (rung_width),
    .rung_height        (rung_height),
    .rung_cols          (rung_cols),
    .rung_rows          (rung_rows),
    .rung_ratio         (rung_ratio),
    .rung_inv           (rung_inv),
    .vector_base        (vector_base),
    .rows_sent          (rows_sent),
    .rows_evaluated_1   (rows_evaluated_1),
    .top_rows_scaled    (top_rows_scaled),
    .scaler_write_req   (scaler_write_req),
    .scaler_write_addr  (scaler_write_addr),
    .scaler_write_data  (scaler_write_data),
    .scaler_write_grant (scaler_write_grant),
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

  // REFERENCE

  int          width [6];                        // index 0 is the top rung
  int          height [6];
  int          ratio [6];
  longint      inv [6];
  int          cols [6];
  int          rows [6];
  int          base [6];
  logic [37:0] top_record [64][64];              // by top unit row and column
  logic [20:0] top_split [64][64];               // by top CTU row and column

  function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  function automatic int to_top(input int r, input int p, input bit vertical);
    longint mapped;
    int limit;
    mapped = (longint'(p) * inv[r]) >>> 16;
    limit = vertical ? height[0] - 1 : width[0] - 1;
    return (mapped > limit) ? limit : int'(mapped);
  endfunction

  function automatic logic [15:0] scale(input logic [15:0] v, input int factor);
    longint magnitude;
    longint m;
    magnitude = v[15] ? 65536 - longint'(v) : longint'(v);
    m = (magnitude * factor + 32768) >>> 16;
    return v[15] ? 16'(-m) : 16'(m);
  endfunction

  function automatic logic [63:0] expected_record(input int r, input int ux, input int uy);
    int tx;
    int ty;
    logic [37:0] source;
    tx = to_top(r, 16 * ux + 8, 1'b0);
    ty = to_top(r, 16 * uy + 8, 1'b1);
    source = top_record[ty / 16][tx / 16];
    return {26'd0, source[37:32], scale(source[31:16], ratio[r]), scale(source[15:0], ratio[r])};
  endfunction

  function automatic logic [127:0] expected_tree(input logic [20:0] split);
    logic [127:0] tree;
    for (int b = 0; b < 64; b++) begin
      int bx;
      int by;
      int q;
      int s;
      bx = b % 8;
      by = b / 8;
      q = 2 * (by / 4) + bx / 4;
      s = 2 * ((by / 2) % 2) + (bx / 2) % 2;
      tree[2*b +: 2] = !split[0] ? 2'd0 : !split[1 + q] ? 2'd1 : !split[5 + 4*q + s] ? 2'd2 : 2'd3;
    end
    return tree;
  endfunction

  function automatic int first_up_1(input int n);
    longint mapped;
    mapped = (longint'(64 * n + 4) * inv[1]) >>> 16;
    if (mapped > height[0] - 1) mapped = height[0] - 1;
    return int'(mapped) / 64;
  endfunction

  // STORE MODELS

  logic [127:0] vector_memory [VECTOR_WORDS];
  int           unit_writes [6][256][256];       // by rung, unit row, unit column
  bit           tree_written [64][64];
  int           trees_expected;                  // raster index of the next top tree

  int mask_count [4];

  function automatic void vector_write(input logic [10:0] address, input logic [1:0] mask,
                                       input logic [127:0] data);
    int r;
    int offset;
    int slot;
    int c;
    int word;
    int j;
    mask_count[mask]++;
    r = 0;
    for (int k = 1; k <= 5; k++) begin
      if (address >= base[k] && address < base[k] + 16 * cols[k]) r = k;
    end
    check(r != 0, $sformatf("vector write to %0d outside every window", address));
    if (r == 0) return;
    offset = address - base[r];
    slot = offset / (8 * cols[r]);
    c = (offset % (8 * cols[r])) / 8;
    word = offset % 8;
    j = (rows_sent[r-1] % 2 == slot) ? int'(rows_sent[r-1]) : int'(rows_sent[r-1]) + 1;
    check(j < rows[r], $sformatf("rung %0d writes row %0d of %0d", r, j, rows[r]));
    for (int h = 0; h < 2; h++) begin
      if (mask[h]) begin
        int ux;
        int uy;
        ux = 4 * c + 2 * (word % 2) + h;
        uy = 4 * j + word / 2;
        vector_memory[address][64*h +: 64] = data[64*h +: 64];
        if (16 * ux < width[r] && 16 * uy < height[r]) begin
          unit_writes[r][uy][ux]++;
          check(unit_writes[r][uy][ux] == 1, $sformatf("rung %0d unit %0d,%0d written twice", r, ux, uy));
        end else begin
          check(data[64*h +: 64] == 64'd0, $sformatf("rung %0d outside unit %0d,%0d not zero", r, ux, uy));
        end
      end
    end
  endfunction

  function automatic bit row_complete(input int r, input int j);
    for (int uy = 4 * j; uy < 4 * j + 4 && 16 * uy < height[r]; uy++) begin
      for (int ux = 0; 16 * ux < width[r]; ux++) begin
        if (unit_writes[r][uy][ux] == 0) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_row(input int r, input int j);
    for (int uy = 4 * j; uy < 4 * j + 4 && 16 * uy < height[r]; uy++) begin
      for (int ux = 0; 16 * ux < width[r]; ux++) begin
        int i;
        int address;
        logic [63:0] seen;
        i = 4 * (uy % 4) + ux % 4;
        address = base[r] + 8 * cols[r] * (j % 2) + 8 * (ux / 4) + i / 2;
        seen = vector_memory[address][64 * (i % 2) +: 64];
        check(seen == expected_record(r, ux, uy),
              $sformatf("rung %0d unit %0d,%0d: %h, expected %h", r, ux, uy, seen, expected_record(r, ux, uy)));
      end
    end
  endfunction

  // Every unit whose source lies in top rows below count, and every tree of
  // those rows, must be written once top_rows_scaled reaches count.
  function automatic void check_scaled(input int count);
    for (int r = 1; r <= 5; r++) begin
      for (int uy = 0; 16 * uy < height[r]; uy++) begin
        if (to_top(r, 16 * uy + 8, 1'b1) / 64 < count) begin
          for (int ux = 0; 16 * ux < width[r]; ux++) begin
            check(unit_writes[r][uy][ux] == 1,
                  $sformatf("top row %0d counted before rung %0d unit %0d,%0d", count - 1, r, ux, uy));
          end
        end
      end
    end
    for (int x = 0; x < cols[0]; x++) begin
      check(tree_written[count - 1][x], $sformatf("top row %0d counted before tree %0d", count - 1, x));
    end
  endfunction

  // FRAME SETUP

  function automatic void set_ladder(input int top_w, input int top_h, input int ratios [5],
                                     input int widths [5], input int heights [5]);
    int sum;
    width[0] = top_w;
    height[0] = top_h;
    ratio[0] = 65536;
    sum = 0;
    for (int r = 1; r <= 5; r++) begin
      ratio[r] = ratios[r-1];
      width[r] = widths[r-1];
      height[r] = heights[r-1];
      inv[r] = (longint'(1) << 32) / ratio[r];
    end
    for (int r = 0; r <= 5; r++) begin
      cols[r] = ceil_div(width[r], 64);
      rows[r] = ceil_div(height[r], 64);
    end
    for (int r = 1; r <= 5; r++) begin
      base[r] = 16 * sum;
      sum += cols[r];
    end
    top_width = 12'(width[0]);
    top_height = 12'(height[0]);
    top_cols = 7'(cols[0]);
    top_rows = 7'(rows[0]);
    for (int r = 1; r <= 5; r++) begin
      rung_width[r-1] = 12'(width[r]);
      rung_height[r-1] = 12'(height[r]);
      rung_cols[r-1] = 7'(cols[r]);
      rung_rows[r-1] = 7'(rows[r]);
      rung_ratio[r-1] = 16'(ratio[r]);
      rung_inv[r-1] = 22'(inv[r]);
      vector_base[r-1] = 11'(base[r]);
    end
  endfunction

  function automatic void fill_frame(input int style);
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        logic [15:0] vx;
        logic [15:0] vy;
        vx = 16'($urandom);
        vy = 16'($urandom);
        if (style == 1) begin
          vx = (x % 2 == 0) ? 16'h8000 : 16'h7FFF;
          vy = (y % 2 == 0) ? 16'hFFFF : 16'h0001;
        end
        top_record[y][x] = {6'($urandom), vy, vx};
        top_split[y][x] = 21'($urandom);
        tree_written[y][x] = 1'b0;
      end
    end
    for (int r = 0; r < 6; r++) begin
      for (int y = 0; y < 256; y++) begin
        for (int x = 0; x < 256; x++) begin
          unit_writes[r][y][x] = 0;
        end
      end
    end
    for (int a = 0; a < VECTOR_WORDS; a++) begin
      vector_memory[a] = {$urandom, $urandom, $urandom, $urandom};
    end
    trees_expected = 0;
  endfunction

  // CYCLE LOOP

  int  send_ctu;                                 // raster index of the CTU being sent
  int  send_beat;
  int  ctu_total;
  int  valid_percent;
  int  grant_percent;
  int  send_delay [6];
  int  last_scaled;
  int  clear_at;                                 // CTU index at which the frame is cleared, or -1
  bit  frame_finished;

  function automatic logic [127:0] beat_data(input int index, input int beat);
    int x;
    int y;
    logic [127:0] data;
    x = index % cols[0];
    y = index / cols[0];
    data = {$urandom, $urandom, $urandom, $urandom};
    if (beat == 0) begin
      data[127:124] = TYPE_CTU;
      data[123:118] = 6'(x);
      data[117:112] = 6'(y);
      data[111] = (index == ctu_total - 1);
      data[84:64] = top_split[y][x];
    end else begin
      for (int h = 0; h < 2; h++) begin
        int i;
        i = 2 * beat - 2 + h;
        data[64*h +: 38] = top_record[4 * y + i / 4][4 * x + i % 4];
      end
    end
    return data;
  endfunction

  task automatic run_frame(input string name, input int valid_chance, input int grant_chance,
                           input int clear_index);
    int start_failed;
    start_failed = failed;
    valid_percent = valid_chance;
    grant_percent = grant_chance;
    clear_at = clear_index;
    ctu_total = cols[0] * rows[0];
    send_ctu = 0;
    send_beat = 0;
    last_scaled = 0;
    frame_finished = 1'b0;
    rows_sent = '0;
    rows_evaluated_1 = '0;
    for (int r = 0; r < 6; r++) send_delay[r] = 0;

    @(negedge clk);
    frame_accept = 1'b1;
    @(negedge clk);
    frame_accept = 1'b0;

    while (!frame_finished) begin
      // inputs for this cycle
      ctu_valid = (send_ctu < ctu_total) && ($urandom_range(99) < valid_percent);
      ctu_first = (send_beat == 0);
      ctu_data = beat_data(send_ctu, send_beat);
      tree_grant_enable = $urandom_range(99) < grant_percent;
      vector_grant_enable = $urandom_range(99) < grant_percent;
      #0.1;

      // transfers at the coming edge
      if (ctu_valid && ctu_ready) begin
        send_beat++;
        if (send_beat == 9) begin
          send_beat = 0;
          send_ctu++;
        end
      end
      if (scaler_write_req && scaler_write_grant) begin
        int x;
        int y;
        x = trees_expected % cols[0];
        y = trees_expected / cols[0];
        check(scaler_write_addr == 9'(cols[0] * (y % 4) + x),
              $sformatf("tree %0d,%0d at %0d", x, y, scaler_write_addr));
        check(scaler_write_data == expected_tree(top_split[y][x]), $sformatf("tree %0d,%0d data", x, y));
        check(y < 4 || rows_evaluated_1 >= rows[1] || first_up_1(rows_evaluated_1) + 4 > y,
              $sformatf("tree row %0d written over a row still sampled", y));
        tree_written[y][x] = 1'b1;
        trees_expected++;
      end
      if (vector_write_req && vector_write_grant) begin
        vector_write(vector_write_addr, vector_write_mask, vector_write_data);
      end

      // rows leave the windows some cycles after they are complete
      for (int r = 1; r <= 5; r++) begin
        if (rows_sent[r-1] < 7'(rows[r]) && row_complete(r, rows_sent[r-1])) begin
          if (send_delay[r] == 0) begin
            send_delay[r] = 1 + $urandom_range(40);
          end else if (send_delay[r] == 1) begin
            check_row(r, rows_sent[r-1]);
            rows_sent[r-1]++;
            send_delay[r] = 0;
          end else begin
            send_delay[r]--;
          end
        end
      end
      rows_evaluated_1 = rows_sent[0];

      if (int'(top_rows_scaled) != last_scaled) begin
        check(int'(top_rows_scaled) == last_scaled + 1, "top_rows_scaled steps by one");
        last_scaled = top_rows_scaled;
        check_scaled(last_scaled);
      end

      if (send_ctu == clear_at && send_beat == 4) begin
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        frame_finished = 1'b1;
      end
      frame_finished |= (last_scaled == rows[0]) && (rows_sent == rung_rows);
      @(negedge clk);
    end
    ctu_valid = 1'b0;
    if (clear_at < 0) begin
      for (int r = 1; r <= 5; r++) begin
        for (int uy = 0; 16 * uy < height[r]; uy++) begin
          for (int ux = 0; 16 * ux < width[r]; ux++) begin
            check(unit_writes[r][uy][ux] == 1, $sformatf("rung %0d unit %0d,%0d not written", r, ux, uy));
          end
        end
      end
      check(trees_expected == ctu_total, "every top tree written");
    end
    $display("%s: %0d failures, %0d whole and %0d half words", name, failed - start_failed,
             mask_count[3], mask_count[1] + mask_count[2]);
    check(mask_count[0] == 0, "no write with an empty mask");
    for (int m = 0; m < 4; m++) mask_count[m] = 0;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("watchdog: top_rows_scaled %0d, trees %0d", top_rows_scaled, trees_expected);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // TESTS

  initial begin
    int ratios [5];
    int widths [5];
    int heights [5];

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // the workload ladder: 512 x 288 top, standard ratios
    ratios = '{32768, 21845, 16384, 10922, 7099};
    widths = '{256, 170, 128, 85, 55};
    heights = '{144, 96, 72, 48, 31};
    set_ladder(512, 288, ratios, widths, heights);
    fill_frame(0);
    run_frame("standard ratios", 100, 100, -1);
    fill_frame(1);
    run_frame("standard ratios, extreme vectors, stalls", 60, 40, -1);

    // no size a multiple of 64, rungs wider and taller than their ratios give
    ratios = '{30000, 20000, 15000, 9000, 4096};
    widths = '{290, 199, 150, 98, 52};
    heights = '{160, 116, 84, 60, 36};
    set_ladder(600, 330, ratios, widths, heights);
    fill_frame(0);
    run_frame("edges", 80, 70, -1);

    // rung 1 at 0x5555, so its words mix top CTUs
    ratios = '{21845, 16384, 13107, 10922, 2048};
    widths = '{213, 160, 128, 106, 20};
    heights = '{120, 90, 72, 60, 16};
    set_ladder(640, 360, ratios, widths, heights);
    fill_frame(0);
    run_frame("rung 1 at 0x5555", 90, 60, -1);

    // a frame cleared in its sixth CTU, then sent again whole
    fill_frame(0);
    run_frame("cleared", 100, 50, 5);
    fill_frame(0);
    run_frame("after clear", 100, 80, -1);

    repeat (10) @(negedge clk);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
