// Unit testbench of the configuration decoder over ladders whose verdicts come from the reference model.
`timescale 1ns / 1ps

module lps_cfg_tb;
  import lps_pkg::*;

  localparam int WATCHDOG_CYCLES = 2000000;
  localparam int LADDERS = 64;

  // DEVICE UNDER TEST

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   config_valid = 1'b0;
  logic [127:0]           config_data = '0;
  logic                   config_ready;
  logic                   frame_start_valid = 1'b0;
  logic [127:0]           frame_start_data = '0;
  logic                   frame_start_ready;
  logic                   frame_end = 1'b0;
  logic                   error_event = 1'b0;
  logic                   frame_accept;
  logic                   frame_reject;
  logic                   frame_active;
  logic                   dec_error;
  logic [2:0]             frame_channel;
  logic [3:0]             frame_number;
  logic [11:0]            top_width;
  logic [11:0]            top_height;
  logic [6:0]             top_cols;
  logic [6:0]             top_rows;
  logic [RUNGS-1:0][11:0] rung_width;
  logic [RUNGS-1:0][11:0] rung_height;
  logic [RUNGS-1:0][6:0]  rung_cols;
  logic [RUNGS-1:0][6:0]  rung_rows;
  logic [RUNGS-1:0][15:0] rung_ratio;
  logic [RUNGS-1:0][21:0] rung_inv;
  logic [RUNGS-1:0][21:0] rung_q;
  logic [RUNGS-1:0][7:0]  rung_depth_map;
  logic [RUNGS-1:0][15:0] rung_lambda;
  logic [RUNGS-1:0][31:0] rung_rate;
  logic [RUNGS-1:0][10:0] vector_base;
  logic [RUNGS-1:0][8:0]  tree_base;

  lps_cfg dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .config_valid      (config_valid),
    .config_data       (config_data),
    .config_ready      (config_ready),
    .frame_start_valid (frame_start_valid),
    .frame_start_data  (frame_start_data),
    .frame_start_ready (frame_start_ready),
    .frame_end         (frame_end),
    .error_event       (error_event),
    .frame_accept      (frame_accept),
    .frame_reject      (frame_reject),
    .frame_active      (frame_active),
    .dec_error         (dec_error),
    .frame_channel     (frame_channel),
    .frame_number      (frame_number),
    .top_width         (top_width),
    .top_height        (top_height),
    .top_cols          (top_cols),
    .top_rows          (top_rows),
    .rung_width        (rung_width),
    .rung_height       (rung_height),
    .rung_cols         (rung_cols),
    .rung_rows         (rung_rows),
    .rung_ratio        (rung_ratio),
    .rung_inv          (rung_inv),
    .rung_q            (rung_q),
    .rung_depth_map    (rung_depth_map),
    .rung_lambda       (rung_lambda),
    .rung_rate         (rung_rate),
    .vector_base       (vector_base),
    .tree_base         (tree_base)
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

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("%0d passed, %0d failed", passed, failed + 1);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // LADDERS
  // Top size, five ratios, widths and heights, and the reference model's
  // verdict (check_ladder with depth maps 0, 1, 2, 3).

  int ladder_table [LADDERS][18] = '{
    '{3840, 2160, 32768, 21845, 16384, 10922, 7099, 1920, 1280, 960, 640, 416, 1080, 720, 540, 360, 234, 1},  // accepted
    '{3840, 2160, 32768, 21845, 16384, 13107, 7100, 1920, 1280, 960, 768, 416, 1080, 720, 540, 432, 234, 1},  // accepted
    '{3840, 2160, 21845, 19661, 17476, 15292, 13107, 1280, 1152, 1024, 896, 768, 720, 648, 576, 504, 432, 0},  // order: top row 7 has no vector slot for rung 3 row 2
    '{3840, 2160, 21845, 16384, 10922, 7282, 5461, 1280, 960, 640, 426, 320, 720, 540, 360, 240, 180, 1},  // accepted
    '{3840, 2160, 21845, 7282, 2427, 2304, 2048, 1280, 426, 142, 136, 120, 720, 240, 80, 76, 68, 1},  // accepted
    '{1920, 1080, 32768, 21845, 16384, 10922, 7099, 960, 640, 480, 320, 208, 540, 360, 270, 180, 116, 1},  // accepted
    '{1920, 1080, 32768, 21845, 16384, 13107, 7100, 960, 640, 480, 384, 208, 540, 360, 270, 216, 118, 1},  // accepted
    '{1920, 1080, 21845, 19661, 17476, 15292, 13107, 640, 576, 512, 448, 384, 360, 324, 288, 252, 216, 0},  // order: top row 7 has no vector slot for rung 3 row 2
    '{1920, 1080, 21845, 16384, 10922, 7282, 5461, 640, 480, 320, 214, 160, 360, 270, 180, 120, 90, 1},  // accepted
    '{1920, 1080, 21845, 7282, 2427, 2304, 2048, 640, 214, 72, 68, 60, 360, 120, 40, 38, 34, 1},  // accepted
    '{640, 360, 32768, 21845, 16384, 10922, 7099, 320, 214, 160, 106, 70, 180, 120, 90, 60, 38, 1},  // accepted
    '{640, 360, 32768, 21845, 16384, 13107, 7100, 320, 214, 160, 128, 70, 180, 120, 90, 72, 40, 1},  // accepted
    '{640, 360, 21845, 19661, 17476, 15292, 13107, 214, 192, 170, 150, 128, 120, 108, 96, 84, 72, 1},  // accepted
    '{640, 360, 21845, 16384, 10922, 7282, 5461, 214, 160, 106, 72, 54, 120, 90, 60, 40, 30, 1},  // accepted
    '{640, 360, 21845, 7282, 2427, 2304, 2048, 214, 72, 24, 22, 20, 120, 40, 16, 16, 16, 1},  // accepted
    '{512, 288, 32768, 21845, 16384, 10922, 7099, 256, 170, 128, 86, 56, 144, 96, 72, 48, 32, 1},  // accepted
    '{512, 288, 32768, 21845, 16384, 13107, 7100, 256, 170, 128, 102, 56, 144, 96, 72, 58, 32, 1},  // accepted
    '{512, 288, 21845, 19661, 17476, 15292, 13107, 170, 154, 136, 120, 102, 96, 86, 76, 68, 58, 1},  // accepted
    '{512, 288, 21845, 16384, 10922, 7282, 5461, 170, 128, 86, 56, 42, 96, 72, 48, 32, 24, 1},  // accepted
    '{512, 288, 21845, 7282, 2427, 2304, 2048, 170, 56, 18, 18, 16, 96, 32, 16, 16, 16, 1},  // accepted
    '{3624, 2002, 32768, 21845, 16384, 10922, 7099, 1812, 1208, 906, 604, 392, 1002, 668, 500, 334, 216, 1},  // accepted
    '{3624, 2002, 32768, 21845, 16384, 13107, 7100, 1812, 1208, 906, 724, 392, 1002, 668, 500, 400, 216, 1},  // accepted
    '{3624, 2002, 21845, 19661, 17476, 15292, 13107, 1208, 1088, 966, 846, 724, 668, 600, 534, 468, 400, 0},  // order: top row 7 has no vector slot for rung 3 row 2
    '{3624, 2002, 21845, 16384, 10922, 7282, 5461, 1208, 906, 604, 402, 302, 668, 500, 334, 222, 166, 1},  // accepted
    '{3624, 2002, 21845, 7282, 2427, 2304, 2048, 1208, 402, 134, 128, 114, 668, 222, 74, 70, 62, 1},  // accepted
    '{1000, 562, 32768, 21845, 16384, 10922, 7099, 500, 334, 250, 166, 108, 282, 188, 140, 94, 60, 1},  // accepted
    '{1000, 562, 32768, 21845, 16384, 13107, 7100, 500, 334, 250, 200, 108, 282, 188, 140, 112, 60, 1},  // accepted
    '{1000, 562, 21845, 19661, 17476, 15292, 13107, 334, 300, 266, 234, 200, 188, 168, 150, 132, 112, 0},  // order: top row 7 has no vector slot for rung 3 row 2
    '{1000, 562, 21845, 16384, 10922, 7282, 5461, 334, 250, 166, 112, 84, 188, 140, 94, 62, 46, 1},  // accepted
    '{1000, 562, 21845, 7282, 2427, 2304, 2048, 334, 112, 38, 36, 32, 188, 62, 20, 20, 18, 1},  // accepted
    '{3624, 2002, 32593, 21951, 16281, 10977, 7107, 1802, 1214, 900, 608, 394, 996, 670, 498, 336, 218, 0},  // order: top row 28 has no vector slot for rung 3 row 7
    '{1390, 681, 29591, 25862, 9753, 7906, 3615, 644, 534, 217, 156, 65, 305, 257, 112, 81, 49, 0},  // width against ratio
    '{267, 969, 55192, 20261, 12547, 9424, 7364, 227, 72, 59, 26, 27, 811, 296, 176, 127, 123, 0},  // order: top row 8 has no vector slot for rung 1 row 7
    '{800, 1063, 50745, 31027, 15394, 8951, 4649, 608, 394, 182, 103, 66, 815, 514, 255, 161, 62, 1},  // accepted
    '{2097, 394, 42534, 23201, 14575, 11066, 5856, 1361, 748, 464, 343, 181, 266, 148, 81, 61, 34, 1},  // accepted
    '{2761, 1019, 60370, 22605, 16082, 10052, 7534, 2551, 944, 665, 433, 327, 942, 368, 263, 165, 127, 0},  // height against ratio
    '{488, 2036, 22435, 19152, 16212, 11126, 8142, 173, 132, 113, 89, 48, 683, 578, 494, 331, 249, 0},  // order: top row 8 has no vector slot for rung 3 row 2
    '{2579, 1605, 44036, 28559, 16532, 9392, 7283, 1747, 1138, 653, 363, 291, 1091, 714, 393, 220, 178, 1},  // accepted
    '{1495, 1557, 50898, 40744, 20717, 12125, 6089, 1146, 936, 463, 272, 133, 1224, 957, 500, 302, 155, 1},  // accepted
    '{411, 714, 42240, 32549, 24204, 8599, 3278, 257, 210, 144, 38, 16, 474, 347, 249, 84, 47, 1},  // accepted
    '{3634, 861, 18793, 12858, 8343, 5145, 3387, 1046, 722, 449, 299, 204, 246, 160, 116, 78, 36, 0},  // width against ratio
    '{2242, 685, 25261, 23250, 12184, 8659, 8186, 857, 789, 407, 300, 270, 259, 258, 115, 104, 73, 0},  // order: top row 5 has no vector slot for rung 2 row 2
    '{1671, 1874, 33063, 14017, 7435, 5075, 3093, 835, 365, 190, 143, 68, 939, 393, 204, 144, 97, 0},  // order: rung 1 stops at row 14 of 15
    '{1718, 1453, 28583, 16376, 13316, 7550, 4417, 763, 415, 355, 214, 107, 646, 372, 298, 156, 96, 0},  // width against ratio
    '{4044, 493, 50491, 31951, 11344, 8079, 3201, 3127, 1981, 716, 502, 199, 380, 233, 101, 49, 16, 0},  // width against ratio
    '{407, 974, 52574, 19240, 9943, 5810, 2729, 327, 106, 53, 36, 16, 774, 285, 142, 73, 36, 0},  // order: top row 8 has no vector slot for rung 1 row 7
    '{1172, 1485, 19157, 6408, 5711, 5259, 2582, 338, 128, 114, 105, 55, 450, 145, 120, 135, 74, 0},  // order: top row 23 has no vector slot for rung 4 row 2
    '{1828, 732, 54009, 23010, 12835, 6302, 2141, 1505, 628, 353, 177, 44, 606, 271, 138, 82, 24, 1},  // accepted
    '{1524, 813, 62228, 34683, 17556, 8646, 5996, 1464, 795, 397, 211, 149, 756, 430, 211, 94, 59, 0},  // width against ratio
    '{2875, 1005, 50373, 44513, 19417, 6647, 3725, 2222, 1937, 867, 276, 152, 759, 681, 298, 115, 74, 0},  // height against ratio
    '{3741, 440, 21882, 18563, 7464, 4841, 4050, 1250, 1057, 439, 284, 246, 145, 122, 65, 20, 30, 1},  // accepted
    '{3205, 255, 22834, 9913, 8253, 6170, 3993, 1119, 468, 391, 303, 193, 80, 52, 47, 16, 31, 1},  // accepted
    '{1255, 1233, 27072, 13816, 10784, 3861, 2684, 507, 249, 219, 90, 53, 524, 262, 190, 84, 58, 0},  // width against ratio
    '{923, 927, 51599, 42084, 16782, 10754, 6141, 742, 583, 234, 167, 71, 731, 603, 253, 161, 80, 1},  // accepted
    '{559, 1421, 62111, 24706, 9197, 7162, 2507, 514, 210, 66, 70, 29, 1348, 543, 209, 144, 65, 0},  // order: top row 18 has no vector slot for rung 1 row 17
    '{1236, 2052, 54866, 19202, 14790, 7504, 4362, 1037, 362, 277, 156, 73, 1718, 611, 467, 243, 130, 0},  // order: top row 12 has no vector slot for rung 1 row 10
    '{2698, 726, 51532, 25433, 9659, 4549, 2352, 2127, 1059, 394, 177, 101, 582, 274, 107, 45, 16, 1},  // accepted
    '{1371, 1043, 30674, 11670, 8080, 7418, 2699, 650, 241, 171, 143, 57, 498, 194, 133, 133, 49, 0},  // order: top row 14 has no tree slot
    '{3271, 510, 38320, 28458, 9662, 7654, 2877, 1925, 1406, 474, 368, 136, 287, 206, 74, 63, 22, 1},  // accepted
    '{2227, 1855, 21067, 16605, 13986, 6747, 3085, 724, 562, 460, 243, 108, 596, 454, 399, 191, 87, 0},  // order: top row 9 has no vector slot for rung 3 row 2
    '{4095, 2160, 61440, 57344, 53248, 49152, 45056, 3839, 3583, 3327, 3071, 2815, 2025, 1890, 1755, 1620, 1485, 0},  // stores
    '{4095, 512, 30720, 24576, 18432, 12288, 6144, 1919, 1535, 1151, 767, 383, 240, 192, 144, 96, 48, 0},  // stores (tree only)
    '{4095, 512, 28000, 22000, 16000, 10000, 4000, 1749, 1374, 999, 624, 249, 218, 171, 125, 78, 31, 1},  // accepted
    '{3840, 2160, 32768, 21845, 16384, 10922, 2047, 1920, 1279, 960, 639, 119, 1080, 719, 540, 359, 67, 0}   // ratio below 0x0800
  };

  // REFERENCE

  function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  function automatic logic [127:0] config_beat(input int rung, input int ratio, input int width,
                                               input int height, input logic [7:0] depth_map,
                                               input logic [15:0] lambda, input logic [31:0] rate);
    logic [127:0] beat;
    beat = {$urandom, $urandom, $urandom, $urandom};
    beat[127:124] = TYPE_CONFIG;
    beat[122:120] = 3'(rung);
    beat[119:104] = 16'(ratio);
    beat[103:92] = 12'(width);
    beat[91:80] = 12'(height);
    beat[79:72] = depth_map;
    beat[71:56] = lambda;
    beat[55:24] = rate;
    return beat;
  endfunction

  function automatic logic [127:0] frame_beat(input int channel, input int width, input int height,
                                              input int number);
    logic [127:0] beat;
    beat = {$urandom, $urandom, $urandom, $urandom};
    beat[127:124] = TYPE_FRAME;
    beat[122:120] = 3'(channel);
    beat[119:108] = 12'(width);
    beat[107:96] = 12'(height);
    beat[95:92] = 4'(number);
    return beat;
  endfunction

  // DRIVERS

  int check_cycles_max = 0;

  task automatic send_config(input logic [127:0] beat);
    @(negedge clk);
    config_valid = 1'b1;
    config_data = beat;
    #0.1;
    while (!config_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    config_valid = 1'b0;
  endtask

  // Sends a frame start and returns 1 on accept, 0 on reject.
  task automatic send_frame(input logic [127:0] beat, output bit accepted);
    int start_cycle;
    @(negedge clk);
    frame_start_valid = 1'b1;
    frame_start_data = beat;
    #0.1;
    while (!frame_start_ready) begin
      @(negedge clk);
      #0.1;
    end
    start_cycle = cycle;
    @(negedge clk);
    frame_start_valid = 1'b0;
    config_valid = 1'b1;
    config_data = config_beat(1, 0, 0, 0, 8'h00, 16'h0, 32'h0);
    #0.1;
    while (!frame_accept && !frame_reject) begin
      check(!config_ready && !frame_start_ready, "no beat taken while the ladder is checked");
      @(negedge clk);
      #0.1;
    end
    config_valid = 1'b0;
    check(frame_accept != frame_reject, "one verdict");
    accepted = frame_accept;
    if (cycle - start_cycle > check_cycles_max) check_cycles_max = cycle - start_cycle;
    @(negedge clk);
    check(!frame_accept && !frame_reject, "verdicts are pulses");
    check(frame_active == accepted, "frame_active follows the verdict");
    check(dec_error == !accepted, "dec_error follows the verdict");
  endtask

  task automatic end_frame();
    @(negedge clk);
    frame_end = 1'b1;
    @(negedge clk);
    frame_end = 1'b0;
    check(!frame_active && config_ready && frame_start_ready, "frame_end closes the frame");
  endtask

  // Loads ladder k with default depth maps and checks its verdict and, when
  // accepted, every derived constant.
  task automatic run_ladder(input int k, input logic [7:0] depth_map, input int expect_accept);
    int top_w;
    int top_h;
    int ratio [6];
    int width [6];
    int height [6];
    int sum;
    bit accepted;
    logic [15:0] lambda [5];
    logic [31:0] rate [5];
    int channel;
    int number;
    top_w = ladder_table[k][0];
    top_h = ladder_table[k][1];
    ratio[0] = 65536;
    for (int r = 1; r <= 5; r++) begin
      ratio[r] = ladder_table[k][1 + r];
      width[r] = ladder_table[k][6 + r];
      height[r] = ladder_table[k][11 + r];
      lambda[r-1] = 16'($urandom);
      rate[r-1] = $urandom;
    end
    for (int r = 5; r >= 1; r--) begin
      send_config(config_beat(r, ratio[r], width[r], height[r], depth_map, lambda[r-1], rate[r-1]));
    end
    channel = $urandom_range(7);
    number = $urandom_range(15);
    send_frame(frame_beat(channel, top_w, top_h, number), accepted);
    if (expect_accept < 0) expect_accept = ladder_table[k][17];
    check(accepted == expect_accept, $sformatf("ladder %0d: verdict %0d, model says %0d", k, accepted, expect_accept));
    if (accepted) begin
      check(frame_channel == 3'(channel) && frame_number == 4'(number), "channel and frame number");
      check(top_width == 12'(top_w) && top_height == 12'(top_h), "top size");
      check(top_cols == 7'(ceil_div(top_w, 64)) && top_rows == 7'(ceil_div(top_h, 64)), "top CTU counts");
      sum = 0;
      for (int r = 1; r <= 5; r++) begin
        longint inv;
        longint q;
        inv = (longint'(1) << 32) / ratio[r];
        q = (longint'(ratio[r-1]) << 16) / ratio[r];
        check(rung_inv[r-1] == 22'(inv), $sformatf("ladder %0d rung %0d inv %h, expected %h", k, r, rung_inv[r-1], inv));
        check(rung_q[r-1] == 22'(q), $sformatf("ladder %0d rung %0d q %h, expected %h", k, r, rung_q[r-1], q));
        check(rung_cols[r-1] == 7'(ceil_div(width[r], 64)) && rung_rows[r-1] == 7'(ceil_div(height[r], 64)),
              $sformatf("rung %0d CTU counts", r));
        check(vector_base[r-1] == 11'(16 * sum), $sformatf("rung %0d vector base", r));
        check(tree_base[r-1] == 9'(4 * ceil_div(top_w, 64) + 3 * sum), $sformatf("rung %0d tree base", r));
        check(rung_ratio[r-1] == 16'(ratio[r]) && rung_width[r-1] == 12'(width[r])
              && rung_height[r-1] == 12'(height[r]) && rung_depth_map[r-1] == depth_map
              && rung_lambda[r-1] == lambda[r-1] && rung_rate[r-1] == rate[r-1],
              $sformatf("rung %0d entry", r));
        sum += ceil_div(width[r], 64);
      end
      end_frame();
    end
  endtask

  // TESTS

  initial begin
    bit accepted;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(!frame_active && !dec_error && config_ready && frame_start_ready, "state after reset");

    // no rung configured since reset
    send_frame(frame_beat(0, 3840, 2160, 1), accepted);
    check(!accepted, "frame start with no rung configured");

    // four rungs only
    for (int r = 1; r <= 4; r++) send_config(config_beat(r, 32768 >> (r - 1), 1920 >> (r - 1), 1080 >> (r - 1), 8'hE4, 16'h100, 32'h08080808));
    send_frame(frame_beat(0, 3840, 2160, 1), accepted);
    check(!accepted, "frame start with rung 5 not configured");

    // every ladder of the table
    for (int k = 0; k < LADDERS; k++) begin
      run_ladder(k, 8'hE4, -1);
    end

    // depth maps: entry i may be i - 1, i or i + 1
    run_ladder(0, 8'b11_10_01_01, 1);
    run_ladder(0, 8'b10_11_10_01, 1);
    run_ladder(0, 8'b10_01_00_00, 1);
    run_ladder(0, 8'b11_10_01_10, 0);
    run_ladder(0, 8'b11_10_11_00, 0);
    run_ladder(0, 8'b11_00_01_00, 0);
    run_ladder(0, 8'b01_10_01_00, 0);

    // basic rules, each on an otherwise accepted ladder
    ladder_table[0][0] = 0;
    run_ladder(0, 8'hE4, 0);
    ladder_table[0][0] = 3840;
    ladder_table[0][1] = 0;
    run_ladder(0, 8'hE4, 0);
    ladder_table[0][1] = 2160;
    ladder_table[0][11] = 15;
    run_ladder(0, 8'hE4, 0);
    ladder_table[0][11] = 416;
    ladder_table[0][16] = 15;
    run_ladder(0, 8'hE4, 0);
    ladder_table[0][16] = 234;
    ladder_table[0][3] = 32768;
    run_ladder(0, 8'hE4, 0);
    ladder_table[0][3] = 21845;
    ladder_table[0][7] = 1937;
    run_ladder(0, 8'hE4, 0);
    ladder_table[0][7] = 1920;
    ladder_table[0][12] = 1063;
    run_ladder(0, 8'hE4, 0);
    ladder_table[0][12] = 1080;
    run_ladder(0, 8'hE4, 1);

    // an error event sets dec_error, and only an accepted frame start clears it
    @(negedge clk);
    error_event = 1'b1;
    @(negedge clk);
    error_event = 1'b0;
    check(dec_error, "error_event sets dec_error");
    run_ladder(0, 8'hE4, 1);

    // a configuration and a frame start wait while a frame is active
    for (int r = 5; r >= 1; r--) begin
      send_config(config_beat(r, ladder_table[0][1 + r], ladder_table[0][6 + r], ladder_table[0][11 + r], 8'hE4, 16'h100, 32'h1));
    end
    send_frame(frame_beat(2, 3840, 2160, 3), accepted);
    @(negedge clk);
    config_valid = 1'b1;
    frame_start_valid = 1'b1;
    repeat (5) begin
      #0.1;
      check(!config_ready && !frame_start_ready, "held while a frame is active");
      @(negedge clk);
    end
    config_valid = 1'b0;
    frame_start_valid = 1'b0;
    end_frame();

    repeat (10) @(negedge clk);
    $display("longest ladder check %0d cycles", check_cycles_max);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
