`timescale 1ns / 1ps

module lps_sequencer_tb;
  import lps_pkg::*;

  // STANDARD LADDER

  localparam int TOP_W = 3840;
  localparam int TOP_H = 2160;
  localparam int RESULT_DELAY = 20;
  localparam int SEND_DELAY = 300;

  int width [6] = '{TOP_W, 1920, 1280, 960, 640, 416};
  int height [6] = '{TOP_H, 1080, 720, 540, 360, 234};
  int ratio [6] = '{'h10000, 'h8000, 'h5555, 'h4000, 'h2AAA, 'h1BBB};
  int cols [6];
  int rows [6];
  longint inv [6];
  longint q [6];
  int vbase [6];
  int tbase [6];

  logic                   clk = 1'b0;
  logic                   rst_pin_n = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   smp_valid = 1'b0;
  logic                   smp_first = 1'b0;
  logic [3:0]             smp_frame = '0;
  logic                   smp_ready;
  logic                   lane_accept;
  logic                   lane_clear;
  logic                   frame_accept = 1'b0;
  logic [3:0]             frame_number = '0;
  logic [11:0]            top_width;
  logic [11:0]            top_height;
  logic [6:0]             top_cols;
  logic [6:0]             top_rows;
  logic [RUNGS-1:0][11:0] rung_width;
  logic [RUNGS-1:0][11:0] rung_height;
  logic [RUNGS-1:0][6:0]  rung_cols;
  logic [RUNGS-1:0][6:0]  rung_rows;
  logic [RUNGS-1:0][21:0] rung_inv;
  logic [RUNGS-1:0][21:0] rung_q;
  logic [RUNGS-1:0][7:0]  rung_depth_map;
  logic [RUNGS-1:0][15:0] rung_lambda;
  logic [RUNGS-1:0][31:0] rung_rate;
  logic [RUNGS-1:0][10:0] vector_base;
  logic [RUNGS-1:0][8:0]  tree_base;
  logic [6:0]             top_rows_scaled = '0;
  logic                   dec_abort_event = 1'b0;
  logic                   clear;
  logic                   frame_end;
  logic                   error_event;
  logic [6:0]             rows_evaluated_1;
  logic                   ctu_start_ready;
  logic                   result_valid = 1'b0;
  logic                   ctu_start;
  logic [127:0]           ctu_samples;
  logic [7:0]             ctu_depth_map;
  logic [15:0]            ctu_lambda;
  logic [31:0]            ctu_rate;
  logic [8:0]             ctu_tree_addr;
  logic                   sample_read_req;
  logic [8:0]             sample_read_addr;
  logic                   sample_read_grant;
  logic                   sample_read_valid = 1'b0;
  logic [127:0]           sample_read_data = '0;
  logic [RUNGS-1:0][6:0]  rows_sent = '0;
  logic                   packet_in_progress = 1'b0;
  logic                   frame_drained = 1'b0;
  logic                   desc_ready = 1'b1;
  logic                   desc_valid;
  logic [2:0]             desc_rung;
  logic [5:0]             desc_x;
  logic [5:0]             desc_y;
  logic                   desc_first;
  logic                   desc_last;
  logic                   desc_row_end;
  logic [8:0]             desc_tree_addr;
  logic [10:0]            desc_vector_addr;
  logic [3:0]             desc_column_mask;
  logic [3:0]             desc_row_mask;
  logic                   seed_hold;

  always #0.5 clk = ~clk;

  lps_sequencer dut (.*, .scan_en (1'b0));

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

  // REFERENCE MAPPING AND ORDER

  function automatic int map_position(int p, longint factor, int size);
    longint v;
    v = (longint'(p) * factor) >>> 16;
    if (v > size - 1) begin
      v = size - 1;
    end
    return int'(v);
  endfunction

  function automatic int need_top(int r, int j);
    int u;
    u = 4 * j + 3;
    if (u > (height[r] - 1) / 16) begin
      u = (height[r] - 1) / 16;
    end
    return map_position(16 * u + 8, inv[r], TOP_H) >> 6;
  endfunction

  function automatic int need_up(int r, int j);
    int e;
    e = 8 * j + 7;
    if (e > (height[r] - 1) / 8) begin
      e = (height[r] - 1) / 8;
    end
    return map_position(8 * e + 4, q[r], height[r - 1]) >> 6;
  endfunction

  function automatic int first_up(int r, int j);
    return map_position(64 * j + 4, q[r], height[r - 1]) >> 6;
  endfunction

  int order_rung [$];
  int order_row [$];

  task automatic build_order();
    int issued [7];
    bit found;
    issued = '{default: 0};
    order_rung.delete();
    order_row.delete();
    for (int t = 0; t < rows[0]; t++) begin
      do begin
        found = 0;
        for (int r = 1; r <= 5 && !found; r++) begin
          int j;
          bit ok;
          j = issued[r];
          ok = j < rows[r] && need_top(r, j) <= t;
          if (r == 1) begin
            ok = ok && need_up(r, j) <= t;
          end else begin
            ok = ok && need_up(r, j) < issued[r - 1];
          end
          if (r < 5) begin
            ok = ok && (j < 3 || issued[r + 1] == rows[r + 1] || first_up(r + 1, issued[r + 1]) > j - 3);
          end
          if (ok) begin
            order_rung.push_back(r);
            order_row.push_back(j);
            issued[r]++;
            found = 1;
          end
        end
      end while (found);
    end
  endtask

  // TREES

  function automatic logic [127:0] tree_word(int r, int j, int c);
    logic [127:0] w;
    int unsigned s;
    s = r * 7919 + j * 104729 + c * 1299709 + 12345;
    for (int i = 0; i < 4; i++) begin
      s = s * 1103515245 + 12345;
      w[32 * i +: 32] = s;
    end
    return w;
  endfunction

  function automatic logic [127:0] expected_samples(int r, int c, int j);
    logic [127:0] s;
    for (int by = 0; by < 8; by++) begin
      for (int bx = 0; bx < 8; bx++) begin
        int x;
        int y;
        x = 64 * c + 8 * bx;
        y = 64 * j + 8 * by;
        if (x >= width[r] || y >= height[r]) begin
          s[2 * (8 * by + bx) +: 2] = 2'd3;
        end else begin
          int ux;
          int uy;
          logic [127:0] w;
          ux = map_position(x + 4, q[r], width[r - 1]);
          uy = map_position(y + 4, q[r], height[r - 1]);
          w = tree_word(r - 1, uy >> 6, ux >> 6);
          s[2 * (8 * by + bx) +: 2] = w[2 * (8 * ((uy >> 3) & 7) + ((ux >> 3) & 7)) +: 2];
        end
      end
    end
    return s;
  endfunction

  function automatic int tree_address(int r, int j, int c);
    if (r == 0) begin
      return cols[0] * (j % 4) + c;
    end
    return tbase[r] + cols[r] * (j % 3) + c;
  endfunction

  // TREE STORE

  logic [127:0] tree_memory [512];
  logic [1:0]   read_pipe;
  logic [8:0]   read_address_q [2];
  bit           grant_random = 0;

  assign sample_read_grant = sample_read_req && (!grant_random || $urandom_range(0, 3) != 0);

  always @(posedge clk) begin
    read_pipe <= {read_pipe[0], sample_read_req & sample_read_grant};
    read_address_q[0] <= sample_read_addr;
    read_address_q[1] <= read_address_q[0];
    sample_read_valid <= read_pipe[0];
    sample_read_data <= read_pipe[0] ? tree_memory[read_address_q[0]] : 'x;
  end

  // SCALER

  // Top row t is written only when the rung-1 rows that sample row t - 4
  // have been evaluated.
  bit scaler_run = 0;
  int scaler_wait = 0;

  function automatic bit top_slot_free(int t);
    for (int j = 0; j < rows[1]; j++) begin
      if (first_up(1, j) <= t - 4 && rows_evaluated_1 <= j) begin
        return 0;
      end
    end
    return 1;
  endfunction

  always @(posedge clk) begin
    if (scaler_run && top_rows_scaled < top_rows) begin
      if (scaler_wait > 0) begin
        scaler_wait <= scaler_wait - 1;
      end else if (top_slot_free(int'(top_rows_scaled))) begin
        for (int c = 0; c < cols[0]; c++) begin
          tree_memory[tree_address(0, top_rows_scaled, c)] = tree_word(0, top_rows_scaled, c);
        end
        top_rows_scaled <= top_rows_scaled + 7'd1;
        scaler_wait <= 150;
      end
    end
  end

  // EVALUATOR AND SEED OUTPUT

  typedef struct {
    int r;
    int j;
    int c;
    bit row_end;
    bit last;
  } ctu_t;

  ctu_t   started [$];
  ctu_t   finished [$];
  longint finish_time [$];
  longint send_time [$];
  int     send_rung [$];
  int     beats = 0;
  int     ctus_started = 0;
  longint cycle = 0;
  bit     seen_last = 0;
  bit     check_samples = 1;

  assign ctu_start_ready = started.size() < 2;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    result_valid <= 1'b0;
    frame_drained <= 1'b0;
    if (clear) begin
      started.delete();
      finished.delete();
      finish_time.delete();
      send_time.delete();
      send_rung.delete();
      beats = 0;
    end
    if (ctu_start) begin
      ctu_t n;
      n.r = int'(desc_rung) + 1;
      n.j = int'(desc_y);
      n.c = int'(desc_x);
      n.row_end = desc_row_end;
      n.last = desc_last;
      started.push_back(n);
      ctus_started++;
      if (check_samples) begin
        check(ctu_tree_addr == 9'(tree_address(n.r, n.j, n.c)), "tree address");
        check(desc_vector_addr == 11'(vbase[n.r] + 8 * cols[n.r] * (n.j % 2) + 8 * n.c), "vector address");
        check(ctu_samples == expected_samples(n.r, n.c, n.j), $sformatf("samples rung %0d row %0d col %0d", n.r, n.j, n.c));
        check(ctu_depth_map == rung_depth_map[n.r - 1] && ctu_lambda == rung_lambda[n.r - 1]
              && ctu_rate == rung_rate[n.r - 1], "rung constants");
        for (int u = 0; u < 4; u++) begin
          check(desc_column_mask[u] == (64 * n.c + 16 * u < width[n.r]), "column mask");
          check(desc_row_mask[u] == (64 * n.j + 16 * u < height[n.r]), "row mask");
        end
      end
    end
    if ((lane_accept && !dut.discard) || dut.take) begin
      beats++;
      if (beats == CTU_BEATS) begin
        beats = 0;
        finished.push_back(started[finished.size()]);
        finish_time.push_back(cycle + RESULT_DELAY);
      end
    end
    if (finished.size() > 0 && finish_time[0] <= cycle) begin
      ctu_t n;
      n = finished.pop_front();
      void'(finish_time.pop_front());
      void'(started.pop_front());
      tree_memory[tree_address(n.r, n.j, n.c)] = tree_word(n.r, n.j, n.c);
      result_valid <= 1'b1;
      if (n.row_end) begin
        send_time.push_back(cycle + SEND_DELAY);
        send_rung.push_back(n.r);
      end
      if (n.last) begin
        seen_last = 1;
      end
    end
    if (send_time.size() > 0 && send_time[0] <= cycle) begin
      int r;
      void'(send_time.pop_front());
      r = send_rung.pop_front();
      rows_sent[r - 1] <= rows_sent[r - 1] + 7'd1;
    end
  end

  // SAMPLE SOURCE

  bit fetch_run = 0;
  bit fetch_first = 1;
  bit fetch_gaps = 0;

  always @(posedge clk) begin
    if (lane_accept && smp_first) begin
      fetch_first <= 0;
    end
  end

  always @(negedge clk) begin
    smp_valid <= fetch_run && (!fetch_gaps || $urandom_range(0, 3) != 0);
    smp_first <= fetch_first;
  end

  // ORDER CHECK

  int expect_r;
  int expect_j;
  int expect_c;
  int order_position;

  always @(posedge clk) begin
    if (ctu_start && check_samples) begin
      check(int'(desc_rung) + 1 == expect_r && int'(desc_y) == expect_j && int'(desc_x) == expect_c,
            $sformatf("order: got rung %0d row %0d col %0d, expected %0d %0d %0d",
                      desc_rung + 1, desc_y, desc_x, expect_r, expect_j, expect_c));
      check(desc_first == (order_position == 0 && expect_c == 0), "first flag");
      check(desc_row_end == (expect_c == cols[expect_r] - 1), "row end flag");
      check(desc_last == (order_position == order_rung.size() - 1 && expect_c == cols[expect_r] - 1), "last flag");
      if (expect_c == cols[expect_r] - 1) begin
        order_position = order_position + 1;
        expect_c = 0;
        if (order_position < order_rung.size()) begin
          expect_r = order_rung[order_position];
          expect_j = order_row[order_position];
        end
      end else begin
        expect_c = expect_c + 1;
      end
    end
  end

  // RULES AT THE PORT

  logic rst_pin_q = 1'b0;

  always @(posedge clk) begin
    check(lane_accept == (smp_valid && smp_ready), "lane accept");
    if (!rst_pin_q) begin
      check(!smp_ready, "smp_ready low in reset");
    end
    rst_pin_q <= rst_pin_n;
  end

  // SEQUENCES

  task automatic start_frame(input logic [3:0] number);
    frame_number = number;
    @(negedge clk);
    frame_accept = 1'b1;
    @(negedge clk);
    frame_accept = 1'b0;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic restart_order();
    order_position = 0;
    expect_r = order_rung[0];
    expect_j = order_row[0];
    expect_c = 0;
  endtask

  int   lane_clears;
  int   errors_seen;
  int   frame_ends;
  int   clears_seen;
  bit   clear_during_packet;

  always @(posedge clk) begin
    if (lane_clear) begin
      lane_clears++;
    end
    if (error_event) begin
      errors_seen++;
    end
    if (frame_end) begin
      frame_ends++;
    end
    if (clear) begin
      clears_seen++;
      if (packet_in_progress) begin
        clear_during_packet = 1;
      end
    end
  end

  initial begin
    logic [RUNGS-1:0][6:0] zero_rows;
    zero_rows = '0;

    for (int r = 0; r < 6; r++) begin
      cols[r] = (width[r] + 63) / 64;
      rows[r] = (height[r] + 63) / 64;
      inv[r] = (64'd1 << 32) / ratio[r];
      q[r] = r == 0 ? 0 : (longint'(ratio[r - 1]) << 16) / ratio[r];
    end
    vbase[1] = 0;
    tbase[1] = 4 * cols[0];
    for (int r = 2; r < 6; r++) begin
      vbase[r] = vbase[r - 1] + 16 * cols[r - 1];
      tbase[r] = tbase[r - 1] + 3 * cols[r - 1];
    end
    top_width = 12'(TOP_W);
    top_height = 12'(TOP_H);
    top_cols = 7'(cols[0]);
    top_rows = 7'(rows[0]);
    for (int r = 1; r < 6; r++) begin
      rung_width[r - 1] = 12'(width[r]);
      rung_height[r - 1] = 12'(height[r]);
      rung_cols[r - 1] = 7'(cols[r]);
      rung_rows[r - 1] = 7'(rows[r]);
      rung_inv[r - 1] = 22'(inv[r]);
      rung_q[r - 1] = 22'(q[r]);
      rung_depth_map[r - 1] = 8'(8'hE4 + r);
      rung_lambda[r - 1] = 16'(r * 300);
      rung_rate[r - 1] = 32'(r * 'h01020304);
      vector_base[r - 1] = 11'(vbase[r]);
      tree_base[r - 1] = 9'(tbase[r]);
    end
    build_order();
    restart_order();
    if ($test$plusargs("order")) begin
      for (int i = 0; i < order_rung.size(); i++) begin
        $display("order %0d %0d", order_rung[i], order_row[i]);
      end
    end

    // reset and idle
    wait_cycles(5);
    rst_pin_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(5);
    check(!smp_ready && lane_clear == 1'b0, "idle after reset");

    lane_clears = 0;

    // whole standard frame
    $display("frame 1: %0d rows in the order", order_rung.size());
    grant_random = 1;
    fetch_gaps = 1;
    scaler_run = 1;
    fetch_run = 1;
    smp_frame = 4'd3;
    start_frame(4'd3);
    while (!seen_last) begin
      wait_cycles(1);
      if (cycle > 900000) begin
        $display("FAIL frame 1 did not finish");
        failed++;
        break;
      end
    end
    fetch_run = 0;
    wait_cycles(20);
    check(rows_evaluated_1 == 7'(rows[1]), "rows evaluated at the end");
    check(order_position == order_rung.size(), "all rows dispatched");
    check(errors_seen == 0 && lane_clears == 0, "no errors in frame 1");
    check(!smp_ready, "ready low after the last beat");
    frame_drained <= 1'b1;
    wait_cycles(3);
    check(frame_ends == 1, "frame end after drain");
    check(rows_evaluated_1 == 7'd0, "rows evaluated cleared");

    // second frame: first beat without smp_first is an error
    rows_sent = zero_rows;
    top_rows_scaled = '0;
    seen_last = 0;
    restart_order();
    check_samples = 0;
    fetch_first = 0;
    fetch_run = 1;
    smp_frame = 4'd4;
    start_frame(4'd4);
    wait_cycles(800);
    check(errors_seen == 1, "missing smp_first is an error");
    check(clears_seen == 1 && frame_ends == 2, "error aborts the frame");
    check(!smp_ready, "ready low after abort");

    // third frame in discard mode: junk beats, wrong frame, then the real start
    fetch_run = 0;
    wait_cycles(5);
    rows_sent = zero_rows;
    top_rows_scaled = '0;
    lane_clears = 0;
    ctus_started = 0;
    fetch_first = 0;
    fetch_run = 1;
    smp_frame = 4'd7;
    start_frame(4'd5);
    wait_cycles(1200);
    check(lane_clears > 50, "junk beats dropped");
    check(errors_seen == 1, "no error while discarding");
    @(negedge clk);
    fetch_first = 1;
    wait_cycles(20);
    check(errors_seen == 1 && fetch_first == 0, "wrong frame number dropped");
    @(negedge clk);
    smp_frame = 4'd5;
    fetch_first = 1;
    wait_cycles(3 * CTU_BEATS);
    check(lane_clears > 50 && ctus_started >= 3, "frame taken after a good first beat");
    check(errors_seen == 1, "no error after the good first beat");

    // decision error while a seed packet is in progress
    packet_in_progress = 1'b1;
    dec_abort_event = 1'b1;
    @(negedge clk);
    dec_abort_event = 1'b0;
    wait_cycles(40);
    check(clears_seen == 1 && seed_hold, "abort waits for the seed packet");
    packet_in_progress = 1'b0;
    wait_cycles(5);
    check(clears_seen == 2 && frame_ends == 3 && !clear_during_packet, "abort after the seed packet");
    check(!smp_ready && !seed_hold, "ready low after the second abort");

    // smp_first inside a frame
    fetch_run = 0;
    wait_cycles(5);
    rows_sent = zero_rows;
    top_rows_scaled = '0;
    fetch_first = 1;
    smp_frame = 4'd6;
    fetch_run = 1;
    start_frame(4'd6);
    wait_cycles(1000);
    @(negedge clk);
    fetch_first = 1;
    wait_cycles(10);
    check(errors_seen == 2 && clears_seen == 3, "smp_first in a frame is an error");

    // reset in mid-traffic
    fetch_run = 0;
    wait_cycles(5);
    rows_sent = zero_rows;
    top_rows_scaled = '0;
    fetch_first = 1;
    smp_frame = 4'd2;
    fetch_run = 1;
    start_frame(4'd2);
    wait_cycles(700);
    @(negedge clk);
    rst_pin_n = 1'b0;
    @(posedge clk);
    #0.1;
    check(!smp_ready, "ready low at the first reset edge");
    rst_n = 1'b0;
    wait_cycles(4);
    rst_pin_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(3);
    check(!smp_ready && !clear, "idle after reset in traffic");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
