// Self-checking top-level testbench of lps, driven from the generated case files.
`timescale 1ns / 1ps

module lps_tb;

  import lps_pkg::*;

  // LIMITS
  localparam int DEC_MAX = 32768;
  localparam int SEED_MAX = 32768;
  localparam int FRAME_MAX = 256;
  localparam int PLAN_MAX = 16;
  localparam int PACKET_BEATS = 10;
  localparam int TOP_CTU_BEATS = 9;
  localparam int RESET_CYCLES = 4;               // minimum reset length
  localparam int ERROR_WINDOW = 2048;            // cycles for dec_error to follow an event
  localparam int ABORT_GRACE = 4;                // a packet offered this soon after an abort may finish
  localparam int IDLE_SETTLE = 200;
  localparam int IDLE_CYCLES = 3000;
  localparam int DRAIN_CYCLES = 300;

  // PORTS
  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         dec_valid = 1'b0;
  logic         dec_first = 1'b0;
  logic [127:0] dec_data = '0;
  logic         dec_ready;
  logic         dec_error;
  logic         smp_valid = 1'b0;
  logic         smp_first = 1'b0;
  logic [3:0]   smp_frame = '0;
  logic [639:0] smp_data = '0;
  logic         smp_ready;
  logic         seed_valid;
  logic         seed_ready = 1'b0;
  logic         seed_first;
  logic [127:0] seed_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  lps dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_first  (dec_first),
    .dec_data   (dec_data),
    .dec_error  (dec_error),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_first  (smp_first),
    .smp_frame  (smp_frame),
    .smp_data   (smp_data),
    .seed_valid (seed_valid),
    .seed_ready (seed_ready),
    .seed_first (seed_first),
    .seed_data  (seed_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCK
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // REPORTING
  longint cycle = 0;
  int     failures = 0;
  bit     verbose = 1'b0;

  function automatic void fail(string reason);
    if (failures < 40) $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    failures++;
  endfunction

  // RANDOM STREAM
  logic [31:0] rng = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < 32'(percent);
  endfunction

  function automatic logic [31:0] name_hash(string text);
    logic [31:0] h;
    h = 32'h811C_9DC5;
    for (int i = 0; i < text.len(); i++) h = (h ^ 32'(text[i])) * 32'h0100_0193;
    return h;
  endfunction

  // CASE FILES
  logic [131:0] dec_mem [DEC_MAX];
  logic [131:0] seed_mem [SEED_MAX];
  logic [131:0] prefix_mem [SEED_MAX];
  logic [31:0]  frame_mem [FRAME_MAX];
  logic [31:0]  count_mem [5];

  string       test = "workload";
  string       case_name = "";
  string       case_root = "tests/cases";
  int          dec_count = 0;
  int          packet_count = 0;
  int          prefix_packets = 0;
  int          frame_count = 0;
  logic [31:0] case_seed = '0;

  // The reset runs send the case again after every reset, so the streams
  // are indexed over all passes.
  int          pass_count = 1;
  int          complete_passes = 1;
  int          dec_total = 0;
  int          line_total = 0;
  int          expected_total = 0;

  function automatic logic [131:0] dec_word(int index);
    return dec_mem[index % dec_count];
  endfunction

  function automatic logic [31:0] line_word(int line);
    return frame_mem[line % frame_count];
  endfunction

  function automatic logic [127:0] expected_beat(int packet, int beat);
    return seed_mem[(packet % packet_count) * PACKET_BEATS + beat][127:0];
  endfunction

  function automatic bit expected_last(int packet);
    return expected_beat(packet, 0)[53];
  endfunction

  function automatic logic [127:0] prefix_beat(int packet, int beat);
    return prefix_mem[packet * PACKET_BEATS + beat][127:0];
  endfunction

  // SAMPLE BEATS
  function automatic logic [9:0] sample_value(logic [31:0] base, int k, int i, int kind);
    logic [31:0] x;
    x = base + 32'(16 * k + 2 * i + kind) * 32'h27D4_EB2F;
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 12;
    x *= 32'h297A_2D39;
    x ^= x >> 15;
    return x[9:0];
  endfunction

  function automatic logic [639:0] sample_beat(logic [31:0] number, logic [31:0] n);
    logic [639:0] beat;
    logic [31:0]  base;
    beat = '0;
    base = case_seed * 32'h9E37_79B1 + number * 32'h85EB_CA77 + n * 32'hC2B2_AE3D;
    for (int k = 0; k < LANES; k++) begin
      beat[160 * k +: 160] = {sample_value(base, k, 7, 1), sample_value(base, k, 6, 1), sample_value(base, k, 5, 1),
                              sample_value(base, k, 4, 1), sample_value(base, k, 3, 1), sample_value(base, k, 2, 1),
                              sample_value(base, k, 1, 1), sample_value(base, k, 0, 1),
                              sample_value(base, k, 7, 0), sample_value(base, k, 6, 0), sample_value(base, k, 5, 0),
                              sample_value(base, k, 4, 0), sample_value(base, k, 3, 0), sample_value(base, k, 2, 0),
                              sample_value(base, k, 1, 0), sample_value(base, k, 0, 0)};
    end
    return beat;
  endfunction

  // STREAM SETTINGS
  int dec_percent = 100;
  int smp_percent = 100;
  int ready_percent = 100;
  bit junk = 1'b0;                               // drive noise on inputs that are not valid
  bit random_start = 1'b0;

  // RESETS AND SAMPLE FAULTS
  typedef enum int {FATE_COMPLETE, FATE_REJECT, FATE_ERROR, FATE_RESET} fate_t;
  typedef enum int {CUT_SAMPLES, CUT_SEED, CUT_DECISION, CUT_HELD_FIRST} cut_t;

  int    plan_count = 0;
  int    plan_start [PLAN_MAX];                  // decision beat of the cut frame's start
  int    plan_end [PLAN_MAX];                    // decision beat that waits for the reset
  int    plan_line [PLAN_MAX];                   // sample frame of the cut frame
  cut_t  plan_cut [PLAN_MAX];
  int    plan_index = 0;
  int    reset_left = 0;
  int    resets_done = 0;

  int    fault_line [2] = '{-1, -1};             // a smp_first in mid-frame, then one left out
  int    fault_beat [2] = '{0, 0};

  fate_t fate [DEC_MAX];                         // per frame-start beat of dec.hex

  // DECISION PARSER
  // The decision input as the specification describes it at the ports.
  logic        cfg_set [1:5];
  logic [15:0] cfg_ratio [1:5];
  logic [11:0] cfg_width [1:5];
  logic [11:0] cfg_height [1:5];
  logic [7:0]  cfg_depth [1:5];

  bit          parse_discard = 1'b1;
  int          parse_body = 0;
  bit          parse_abort = 1'b0;               // the last beat aborted a frame
  bit          offline = 1'b1;
  bit          frame_active = 1'b0;
  bit          frame_drained = 1'b0;
  int          frame_received = 0;
  int          frame_cols = 0;
  int          frame_rows = 0;
  logic [2:0]  frame_channel = '0;
  logic [3:0]  frame_number = '0;
  int          frame_lower = 0;
  bit          error_level = 1'b0;

  function automatic int ceil64(int value);
    return (value + 63) / 64;
  endfunction

  // The accepted ladders.
  function automatic bit ladder_fits(logic [127:0] data);
    int tw;
    int th;
    int lower_cols;
    logic [16:0] above;
    tw = int'(data[119:108]);
    th = int'(data[107:96]);
    for (int r = 1; r <= 5; r++) begin
      if (!cfg_set[r]) return 1'b0;
    end
    if (tw < 1 || th < 1) return 1'b0;
    above = 17'h10000;
    lower_cols = 0;
    for (int r = 1; r <= 5; r++) begin
      int scaled_w;
      int scaled_h;
      if (cfg_width[r] < 16 || cfg_height[r] < 16) return 1'b0;
      if ({1'b0, cfg_ratio[r]} >= above) return 1'b0;
      above = {1'b0, cfg_ratio[r]};
      for (int i = 0; i < 4; i++) begin
        int d;
        d = int'(cfg_depth[r][2 * i +: 2]);
        if (d > i + 1 || d < i - 1) return 1'b0;
      end
      scaled_w = (tw * int'(cfg_ratio[r])) >>> 16;
      scaled_h = (th * int'(cfg_ratio[r])) >>> 16;
      if (int'(cfg_width[r]) - scaled_w > 16 || scaled_w - int'(cfg_width[r]) > 16) return 1'b0;
      if (int'(cfg_height[r]) - scaled_h > 16 || scaled_h - int'(cfg_height[r]) > 16) return 1'b0;
      lower_cols += ceil64(int'(cfg_width[r]));
    end
    if (cfg_ratio[5] < 16'h0800) return 1'b0;
    if (16 * lower_cols > 1536) return 1'b0;
    if (4 * ceil64(tw) + 3 * lower_cols > 512) return 1'b0;
    return order_completes(th);
  endfunction

  // EVALUATION ORDER CHECK
  // The block runs the steps of the evaluation order at frame start and
  // rejects a ladder whose order does not complete within the windows.
  longint order_inv [1:5];
  longint order_q [1:5];
  int     order_height [0:5];
  int     order_rows [0:5];
  int     order_issued [0:5];

  function automatic int to_top(int r, int p);
    longint value;
    value = (longint'(p) * order_inv[r]) >>> 16;
    return value > order_height[0] - 1 ? order_height[0] - 1 : int'(value);
  endfunction

  function automatic int to_up(int r, int p);
    longint value;
    value = (longint'(p) * order_q[r]) >>> 16;
    return value > order_height[r - 1] - 1 ? order_height[r - 1] - 1 : int'(value);
  endfunction

  function automatic int need_top(int r, int j);
    int u;
    u = 4 * j + 3;
    if (u > (order_height[r] + 15) / 16 - 1) u = (order_height[r] + 15) / 16 - 1;
    return to_top(r, 16 * u + 8) >> 6;
  endfunction

  function automatic int need_up(int r, int j);
    int e;
    e = 8 * j + 7;
    if (e > (order_height[r] + 7) / 8 - 1) e = (order_height[r] + 7) / 8 - 1;
    return to_up(r, 8 * e + 4) >> 6;
  endfunction

  function automatic bit row_ready(int r, int t);
    int j;
    j = order_issued[r];
    if (j >= order_rows[r] || need_top(r, j) > t) return 1'b0;
    if (r == 1 && need_up(1, j) > t) return 1'b0;
    if (r >= 2 && need_up(r, j) >= order_issued[r - 1]) return 1'b0;
    if (j < 3 || r == 5 || order_issued[r + 1] == order_rows[r + 1]) return 1'b1;
    return (to_up(r + 1, 64 * order_issued[r + 1] + 4) >> 6) > j - 3;
  endfunction

  function automatic bit order_completes(int top_height);
    longint above;
    above = 64'h10000;
    order_height[0] = top_height;
    order_rows[0] = ceil64(top_height);
    for (int r = 1; r <= 5; r++) begin
      order_inv[r] = (64'd1 << 32) / longint'(cfg_ratio[r]);
      order_q[r] = (above << 16) / longint'(cfg_ratio[r]);
      above = longint'(cfg_ratio[r]);
      order_height[r] = int'(cfg_height[r]);
      order_rows[r] = ceil64(int'(cfg_height[r]));
    end
    for (int r = 0; r <= 5; r++) order_issued[r] = 0;
    for (int t = 0; t < order_rows[0]; t++) begin
      bit issued;
      if (t >= 4 && order_issued[1] < order_rows[1] && (to_up(1, 64 * order_issued[1] + 4) >> 6) <= t - 4) return 1'b0;
      for (int r = 1; r <= 5; r++) begin
        int j;
        j = order_issued[r] + 2;
        if (j < order_rows[r] && (to_top(r, 64 * j + 8) >> 6) <= t) return 1'b0;
      end
      issued = 1'b1;
      while (issued) begin
        issued = 1'b0;
        for (int r = 1; r <= 5 && !issued; r++) begin
          if (row_ready(r, t)) begin
            order_issued[r]++;
            issued = 1'b1;
          end
        end
      end
    end
    for (int r = 1; r <= 5; r++) begin
      if (order_issued[r] < order_rows[r]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int lower_ctus();
    int total;
    total = 0;
    for (int r = 1; r <= 5; r++) total += ceil64(int'(cfg_width[r])) * ceil64(int'(cfg_height[r]));
    return total;
  endfunction

  function automatic void parse_reset();
    for (int r = 1; r <= 5; r++) begin
      cfg_set[r] = 1'b0;
      cfg_ratio[r] = '0;
      cfg_width[r] = '0;
      cfg_height[r] = '0;
      cfg_depth[r] = '0;
    end
    parse_discard = 1'b1;
    parse_body = 0;
    frame_active = 1'b0;
    frame_drained = 1'b0;
    frame_received = 0;
    error_level = 1'b0;
  endfunction

  // A frame that has taken its last CTU packet still drains after an
  // error, any other active frame is aborted.
  function automatic void parse_error();
    error_level = 1'b1;
    if (frame_active && frame_received < frame_cols * frame_rows) begin
      frame_active = 1'b0;
      parse_abort = 1'b1;
    end
    parse_body = 0;
    parse_discard = 1'b1;
  endfunction

  // Configuration and frame starts wait while the last frame drains.
  function automatic bit parse_holds(logic first, logic [127:0] data);
    return first && parse_body == 0 && frame_active && !frame_drained
           && frame_received == frame_cols * frame_rows
           && (data[127:124] == TYPE_CONFIG || data[127:124] == TYPE_FRAME);
  endfunction

  function automatic void parse_start(logic [127:0] data, int index);
    logic [3:0] kind;
    kind = data[127:124];
    if ((kind == TYPE_CONFIG || kind == TYPE_FRAME) && frame_active) begin
      if (frame_received < frame_cols * frame_rows) parse_error();
      else frame_active = 1'b0;
    end
    if (parse_discard && kind != TYPE_CONFIG && kind != TYPE_FRAME) return;

    case (kind)
      TYPE_CONFIG: begin
        int rung;
        rung = int'(data[122:120]);
        if (rung < 1 || rung > 5) begin
          parse_error();
          return;
        end
        parse_discard = 1'b0;
        cfg_set[rung] = 1'b1;
        cfg_ratio[rung] = data[119:104];
        cfg_width[rung] = data[103:92];
        cfg_height[rung] = data[91:80];
        cfg_depth[rung] = data[79:72];
      end
      TYPE_FRAME: begin
        bit accepted;
        parse_discard = 1'b0;
        accepted = ladder_fits(data);
        if (offline) fate[index] = accepted ? FATE_COMPLETE : FATE_REJECT;
        if (!accepted) begin
          parse_error();
          return;
        end
        error_level = 1'b0;
        frame_active = 1'b1;
        frame_drained = 1'b0;
        frame_received = 0;
        frame_cols = ceil64(int'(data[119:108]));
        frame_rows = ceil64(int'(data[107:96]));
        frame_channel = data[122:120];
        frame_number = data[95:92];
        frame_lower = lower_ctus();
      end
      TYPE_CTU: begin
        int x;
        int y;
        bit last;
        if (!frame_active) begin
          parse_error();
          return;
        end
        x = frame_received % frame_cols;
        y = frame_received / frame_cols;
        last = frame_received == frame_cols * frame_rows - 1;
        if (frame_received >= frame_cols * frame_rows) parse_error();
        else if (int'(data[123:118]) != x || int'(data[117:112]) != y || data[111] != last) parse_error();
        else parse_body = 8;
      end
      default: parse_error();
    endcase
  endfunction

  function automatic void parse_beat(logic first, logic [127:0] data, int index);
    parse_abort = 1'b0;
    if (parse_body > 0) begin
      if (first) begin
        parse_error();
        parse_start(data, index);
        return;
      end
      parse_body--;
      if (parse_body == 0) frame_received++;
      return;
    end
    if (!first) begin
      if (!parse_discard) parse_error();
      return;
    end
    parse_start(data, index);
  endfunction

  // FRAME PLAN
  // Walk the decision stream once without timing and match its frames with
  // seed.hex. In the sync run the first whole frame that seed.hex leaves out
  // is the one that the bench cuts with a reset.
  function automatic void plan_frames();
    int next;
    int start;
    next = 0;
    start = -1;
    offline = 1'b1;
    parse_reset();
    for (int i = 0; i <= dec_count; i++) begin
      logic first;
      logic [127:0] data;
      first = i < dec_count ? dec_mem[i][128] : 1'b1;
      data = i < dec_count ? dec_mem[i][127:0] : {TYPE_FRAME, 124'h0};
      if (start >= 0 && frame_active && parse_body == 0 && first && frame_received == frame_cols * frame_rows
          && (data[127:124] == TYPE_CONFIG || data[127:124] == TYPE_FRAME)) begin
        if (next < packet_count && expected_beat(next, 0)[2:0] == frame_channel
            && expected_beat(next, 0)[57:54] == frame_number && expected_beat(next, 0)[52]) begin
          while (next < packet_count - 1 && !expected_last(next)) next++;
          next++;
        end else if (test == "sync" && plan_count == 0) begin
          fate[start] = FATE_RESET;
          plan_start[0] = start;
          plan_end[0] = i;
          plan_cut[0] = CUT_HELD_FIRST;
          plan_line[0] = -1;
          for (int f = frame_count - 1; f >= 0; f--) begin
            if (frame_mem[f][31:28] == frame_number) plan_line[0] = f;
          end
          plan_count = 1;
        end else begin
          fail($sformatf("frame %0d on channel %0d is accepted and whole, but seed.hex does not hold it",
                         frame_number, frame_channel));
        end
        frame_active = 1'b0;
      end
      if (i == dec_count) break;

      parse_beat(first, data, i);
      if (parse_abort) fate[start] = FATE_ERROR;
      if (first && data[127:124] == TYPE_FRAME && frame_active && frame_received == 0) start = i;
    end
    if (next != packet_count) begin
      fail($sformatf("the decision stream explains %0d of the %0d packets in seed.hex", next, packet_count));
    end
    offline = 1'b0;
    parse_reset();
  endfunction

  // SETUP
  initial begin
    int seed_arg;
    int frame_start;
    void'($value$plusargs("test=%s", test));
    verbose = $test$plusargs("verbose");
    case_name = test == "misplaced" ? "reset" : test;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    rng = name_hash(test) | 32'h1;
    if ($value$plusargs("seed=%d", seed_arg)) rng = 32'(seed_arg) * 32'h9E37_79B1 | 32'h1;

    for (int i = 0; i < 5; i++) count_mem[i] = '1;
    $readmemh({case_root, "/", case_name, "/counts.hex"}, count_mem);
    if (count_mem[3] === '1 || count_mem[4] === '1) begin
      $display("BENCH FAIL no complete case files in %s/%s", case_root, case_name);
      $finish;
    end
    dec_count = int'(count_mem[0]);
    packet_count = int'(count_mem[1]) / PACKET_BEATS;
    frame_count = int'(count_mem[2]);
    case_seed = count_mem[3];
    prefix_packets = int'(count_mem[4]) / PACKET_BEATS;
    if (dec_count == 0 || dec_count > DEC_MAX || count_mem[1] > SEED_MAX || count_mem[4] > SEED_MAX
        || frame_count > FRAME_MAX || count_mem[1] % PACKET_BEATS != 0 || count_mem[4] % PACKET_BEATS != 0) begin
      $display("BENCH FAIL case %s does not fit the bench", case_name);
      $finish;
    end
    $readmemh({case_root, "/", case_name, "/dec.hex"}, dec_mem, 0, dec_count - 1);
    if (packet_count > 0) begin
      $readmemh({case_root, "/", case_name, "/seed.hex"}, seed_mem, 0, packet_count * PACKET_BEATS - 1);
    end
    if (prefix_packets > 0) begin
      $readmemh({case_root, "/", case_name, "/prefix.hex"}, prefix_mem, 0, prefix_packets * PACKET_BEATS - 1);
    end
    if (frame_count > 0) begin
      $readmemh({case_root, "/", case_name, "/frames.hex"}, frame_mem, 0, frame_count - 1);
    end
    for (int p = 0; p < packet_count * PACKET_BEATS; p++) begin
      if (seed_mem[p][128] != (p % PACKET_BEATS == 0)) begin
        $display("BENCH FAIL seed.hex beat %0d has the wrong first flag", p);
        $finish;
      end
    end
    for (int i = 0; i < dec_count; i++) fate[i] = FATE_COMPLETE;

    case (test)
      "quarter": smp_percent = 25;
      "backpressure": begin
        dec_percent = 50;
        smp_percent = 50;
        ready_percent = 50;
      end
      "workload", "idle": ;
      default: ready_percent = 80;
    endcase
    junk = !(test == "workload" || test == "idle" || test == "quarter");

    plan_frames();

    // Reset run: from a random start the frame completes once, is cut in
    // mid-CTU, in mid-packet at the seed output and in mid-packet at the
    // decision input, and then completes again.
    frame_start = 0;
    while (frame_start < dec_count && !(dec_mem[frame_start][128] && dec_mem[frame_start][127:124] == TYPE_FRAME)) begin
      frame_start++;
    end
    if (test == "reset") begin
      random_start = 1'b1;
      pass_count = 5;
      complete_passes = 2;
      for (int k = 0; k < 3; k++) begin
        plan_start[k] = (k + 1) * dec_count + frame_start;
        plan_end[k] = (k + 2) * dec_count;
        plan_line[k] = (k + 1) * frame_count;
        plan_cut[k] = cut_t'(k);
      end
      plan_count = 3;
    end

    // Misplaced run: a smp_first in mid-CTU in the first pass, a first beat
    // without smp_first in the third, and the other two complete.
    if (test == "misplaced") begin
      pass_count = 4;
      complete_passes = 2;
      fault_line[0] = 0;
      fault_beat[0] = CTU_BEATS + 100;
      fault_line[1] = 2 * frame_count;
      fault_beat[1] = 0;
    end

    dec_total = dec_count * pass_count;
    line_total = frame_count * pass_count;
    expected_total = packet_count * complete_passes;
    $display("case %s: %0d decision beats, %0d seed packets, %0d prefix packets, %0d sample frames, %0d passes",
             case_name, dec_count, packet_count, prefix_packets, frame_count, pass_count);
  end

  // BENCH STATE
  // decision source
  int           dec_index = 0;
  int           dec_limit = 0;                   // beats from here on wait for the next reset
  bit           dec_offer = 1'b0;
  logic [128:0] dec_queue [$];                   // taken by the block, not yet parsed
  int           dec_queue_index [$];

  // fetch engine
  int           line_index = 0;
  int           line_beat = 0;
  int           starts_seen [16];
  bit           smp_offer = 1'b0;
  int           offer_cycles = 0;
  bit           line_skipped [int];

  // sample port as the block must see it
  bit           smp_discard = 1'b1;
  bit           smp_open = 1'b0;
  int           smp_position = 0;
  int           smp_total = 0;
  logic [3:0]   smp_number = '0;

  // seed receiver
  logic [127:0] packet_beats [PACKET_BEATS];
  int           packet_fill = 0;
  longint       header_cycle = -1;
  int           next_packet = 0;
  int           frame_first_packet = 0;
  bit           abort_since_frame = 1'b0;
  bit           aborts_possible = 1'b0;
  int           pending = 0;
  longint       last_abort = -100000;
  bit           abort_waits_error = 1'b0;
  int           cut_base = -1;
  int           cut_offset = 0;

  // port history
  logic         rst_at_1 = 1'b0;                 // rst_n at the previous edge
  logic         rst_at_2 = 1'b0;                 // and at the one before
  logic         stalled_valid = 1'b0;
  logic         stalled_first = 1'b0;
  logic [127:0] stalled_data = '0;
  logic         error_at_1 = 1'b0;
  bit           checking = 1'b0;

  // figures
  longint       ctu_start = 0;
  longint       ctu_gap_sum = 0;
  longint       ctu_gap_count = 0;

  // idle and end of run
  longint       quiet_since = -1;
  logic [131:0] idle_outputs = '0;
  bit           idle_moved = 1'b0;
  longint       done_since = -1;
  longint       watchdog_limit = 0;

  function automatic int starts_needed(int line);
    logic [3:0] number;
    int needed;
    number = line_word(line)[31:28];
    needed = 0;
    for (int f = 0; f <= line; f++) begin
      if (line_word(f)[31:28] == number) needed++;
    end
    return needed;
  endfunction

  // DEC_ERROR PREDICTION
  // Predicted level changes are queued, and dec_error must pass through
  // each of them in order, within ERROR_WINDOW cycles.
  bit     level_queue [$];
  longint level_cycle [$];
  bit     predicted_level = 1'b0;               // level of the last change queued
  bit     matched_level = 1'b0;                 // level of the last change seen

  function automatic void expect_level(bit level);
    if (level != predicted_level) begin
      if (verbose) $display("%0d: dec_error expected to become %0d", cycle, level);
      predicted_level = level;
      level_queue.push_back(level);
      level_cycle.push_back(cycle);
    end
  endfunction

  function automatic void clear_levels();
    level_queue.delete();
    level_cycle.delete();
    predicted_level = 1'b0;
    matched_level = 1'b0;
  endfunction

  function automatic void check_level(logic seen);
    if (seen != matched_level) begin
      if (level_queue.size() > 0 && level_queue[0] == seen) begin
        matched_level = seen;
        void'(level_queue.pop_front());
        void'(level_cycle.pop_front());
      end else begin
        fail($sformatf("dec_error became %0d with no cause", seen));
        clear_levels();
        matched_level = seen;
        predicted_level = seen;
        error_level = seen;
      end
    end
    if (level_cycle.size() > 0 && cycle > level_cycle[0] + ERROR_WINDOW) begin
      fail($sformatf("dec_error did not become %0d within %0d cycles", level_queue[0], ERROR_WINDOW));
      matched_level = level_queue[0];
      void'(level_queue.pop_front());
      void'(level_cycle.pop_front());
    end
  endfunction

  // ABORTS
  function automatic void note_abort(bit by_error);
    last_abort = cycle;
    abort_since_frame = 1'b1;
    abort_waits_error = by_error;
    pending = 0;
  endfunction

  // A sample error aborts the frame even after its last CTU packet, and
  // the decision input starts the same recovery.
  function automatic void sample_error();
    if (verbose) $display("%0d: sample error at frame %0d beat %0d", cycle, line_index, line_beat);
    error_level = 1'b1;
    parse_body = 0;
    parse_discard = 1'b1;
    if (frame_active) begin
      frame_active = 1'b0;
      note_abort(1'b1);
    end
    smp_discard = 1'b1;
    smp_open = 1'b0;
    expect_level(error_level);
  endfunction

  function automatic void sample_taken(logic first, logic [3:0] number);
    if (!smp_open) return;
    if (smp_discard) begin
      if (first && number == smp_number) begin
        smp_discard = 1'b0;
        smp_position = 1;
      end
    end else if (smp_position == 0) begin
      if (!first || number != smp_number) sample_error();
      else smp_position = 1;
    end else if (first) begin
      sample_error();
    end else if (smp_position < smp_total) begin
      smp_position++;
    end
  endfunction

  // RESET TRIGGERS
  function automatic bit reset_due();
    int p;
    bit in_line;
    int mid;
    if (plan_index >= plan_count) return 1'b0;
    p = plan_index;
    if (dec_index <= plan_start[p]) return 1'b0;
    in_line = line_index == plan_line[p];
    mid = int'(line_word(line_index)[23:0]) > CTU_BEATS ? CTU_BEATS + CTU_BEATS / 3 : CTU_BEATS / 3;
    case (plan_cut[p])
      CUT_SAMPLES: return (in_line && line_beat == mid) || line_index > plan_line[p];
      CUT_SEED: return packet_fill == 5 || (line_index > plan_line[p] && dec_index == plan_end[p]);
      CUT_DECISION: return dec_index == plan_start[p] + 1 + TOP_CTU_BEATS + 4 || dec_index == plan_end[p];
      CUT_HELD_FIRST: return (in_line && smp_offer && offer_cycles >= 3) || line_index > plan_line[p]
                             || (in_line && line_beat > 0);
      default: return 1'b0;
    endcase
  endfunction

  // SEED PACKETS
  function automatic bit packet_equals(int packet, int beats);
    if (packet >= expected_total) return 1'b0;
    for (int b = 0; b < beats; b++) begin
      if (packet_beats[b] != expected_beat(packet, b)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // The cut frame's packets must follow its packets in prefix.hex.
  function automatic bit prefix_equals(int beats, bit advance);
    int packet;
    if (packet_beats[0][52]) begin
      packet = -1;
      for (int q = prefix_packets - 1; q >= 0; q--) begin
        if (prefix_beat(q, 0)[52] && prefix_beat(q, 0)[2:0] == packet_beats[0][2:0]
            && prefix_beat(q, 0)[57:54] == packet_beats[0][57:54]) begin
          packet = q;
        end
      end
    end else begin
      packet = cut_base < 0 ? -1 : cut_base + cut_offset;
    end
    if (packet < 0 || packet >= prefix_packets) return 1'b0;
    for (int b = 0; b < beats; b++) begin
      if (packet_beats[b] != prefix_beat(packet, b)) return 1'b0;
    end
    if (advance) begin
      if (packet_beats[0][52]) begin
        cut_base = packet;
        cut_offset = 0;
      end
      cut_offset++;
    end
    return 1'b1;
  endfunction

  function automatic void judge_packet();
    logic [127:0] header;
    header = packet_beats[0];
    if (verbose) $display("%0d: packet %016h, next expected %0d", cycle, header[63:0], next_packet);
    if (packet_equals(next_packet, PACKET_BEATS)) begin
      if (pending > 0) fail($sformatf("packet %0d arrives after %0d packets of a frame that was not cut", next_packet, pending));
      next_packet++;
      if (expected_last(next_packet - 1)) begin
        frame_first_packet = next_packet;
        abort_since_frame = 1'b0;
      end
    end else if (abort_since_frame && next_packet != frame_first_packet && packet_equals(frame_first_packet, PACKET_BEATS)) begin
      // the cut frame comes again from its start
      next_packet = frame_first_packet + 1;
      abort_since_frame = 1'b0;
      if (expected_last(frame_first_packet)) frame_first_packet = next_packet;
    end else if (aborts_possible && next_packet == frame_first_packet && prefix_equals(PACKET_BEATS, 1'b1)) begin
      if (header_cycle > last_abort + ABORT_GRACE) pending++;
    end else if (next_packet < expected_total) begin
      // report every differing beat, then take the packet as the expected one
      string beats;
      int b;
      beats = "";
      b = -1;
      for (int k = 0; k < PACKET_BEATS; k++) begin
        if (packet_beats[k] != expected_beat(next_packet, k)) begin
          beats = {beats, $sformatf(" %0d", k)};
          if (b < 0) b = k;
        end
      end
      fail($sformatf("seed packet %0d differs in beats%s; beat %0d is %032h, expected %032h",
                     next_packet, beats, b, packet_beats[b], expected_beat(next_packet, b)));
      next_packet++;
      if (expected_last(next_packet - 1)) frame_first_packet = next_packet;
    end else begin
      fail($sformatf("seed packet beyond the %0d expected: header %032h", expected_total, header));
    end
  endfunction

  // MAIN LOOP
  // Inputs change at the falling edge. The bench reads the outputs that the
  // next rising edge samples, so it knows each transfer before it happens.
  initial begin
    int setup_cycles;
    #(0.1);
    watchdog_limit = 30000 + 40 * longint'(dec_total) + 20 * longint'(expected_total) * PACKET_BEATS;
    for (int f = 0; f < line_total; f++) watchdog_limit += 6 * longint'(line_word(f)[23:0]);
    if (test == "idle") watchdog_limit += IDLE_SETTLE + IDLE_CYCLES;
    for (int f = 0; f < 16; f++) starts_seen[f] = 0;
    aborts_possible = plan_count > 0 || fault_line[0] >= 0;
    for (int i = 0; i < dec_count; i++) begin
      if (fate[i] != FATE_COMPLETE) aborts_possible = 1'b1;
    end
    dec_limit = plan_count > 0 ? plan_end[0] : dec_total;
    setup_cycles = random_start ? 20 + int'(next_random() % 40) : 0;
    reset_left = random_start ? 0 : RESET_CYCLES;

    forever begin
      bit   rst_now;
      bit   dec_xfer;
      bit   smp_xfer;
      bit   seed_xfer;
      logic seen_dec_ready;
      logic seen_smp_ready;
      logic seen_seed_valid;
      logic seen_seed_first;
      logic [127:0] seen_seed_data;
      logic seen_dec_error;

      @(negedge clk_core);
      cycle++;
      seen_dec_ready = dec_ready;
      seen_smp_ready = smp_ready;
      seen_seed_valid = seed_valid;
      seen_seed_first = seed_first;
      seen_seed_data = seed_data;
      seen_dec_error = dec_error;

      // RESET
      if (setup_cycles > 0) begin
        setup_cycles--;
        if (setup_cycles == 0) reset_left = RESET_CYCLES;
      end else if (reset_left == 0 && checking && reset_due()) begin
        reset_left = RESET_CYCLES;
        if (verbose) $display("%0d: reset %0d, decision beat %0d, sample frame %0d beat %0d, packet %0d",
                              cycle, plan_index, dec_index, line_index, line_beat, next_packet);
        // In the reset run every pass repeats the same frame number, so the
        // fetch engine skips a pass whose samples it has not begun. Otherwise
        // the block would rightly take them for the next pass.
        if (pass_count > 1 && (line_index < plan_line[plan_index] || (line_index == plan_line[plan_index] && line_beat == 0 && !smp_offer))) begin
          line_skipped[plan_line[plan_index]] = 1'b1;
          if (line_index == plan_line[plan_index]) line_index++;
        end
        plan_index++;
      end
      rst_now = reset_left == 0;

      // PORT RULES
      if (checking) begin
        if (!rst_at_1 || !rst_at_2) begin
          if (seen_dec_ready) fail("dec_ready high in reset or in the cycle after it");
          if (seen_smp_ready) fail("smp_ready high in reset or in the cycle after it");
        end
        if (!rst_at_1 && seen_seed_valid) fail("seed_valid high in reset");
        if (rst_at_1 && stalled_valid) begin
          if (!seen_seed_valid) fail("seed_valid fell while seed_ready was low");
          else if (seen_seed_first != stalled_first || seen_seed_data != stalled_data) fail("seed beat changed while seed_ready was low");
        end
        if ($isunknown({seen_dec_ready, seen_smp_ready, seen_seed_valid, seen_seed_first, seen_dec_error})) begin
          fail("control output unknown");
        end
      end

      // DECISION SOURCE
      if (setup_cycles > 0) begin
        dec_valid = chance(50);
        dec_first = chance(50);
        dec_data = {next_random(), next_random(), next_random(), next_random()};
      end else begin
        if (checking && !dec_offer && dec_index < dec_limit && chance(dec_percent)) dec_offer = 1'b1;
        if (dec_offer) begin
          dec_valid = 1'b1;
          dec_first = dec_word(dec_index)[128];
          dec_data = dec_word(dec_index)[127:0];
        end else begin
          dec_valid = 1'b0;
          if (junk) begin
            dec_first = chance(50);
            dec_data = {next_random(), next_random(), next_random(), next_random()};
          end
        end
      end

      // FETCH ENGINE
      if (setup_cycles > 0) begin
        smp_valid = chance(50);
        smp_first = chance(50);
        smp_frame = 4'(next_random());
        smp_data = {20{next_random()}};
      end else begin
        if (checking && !smp_offer && line_index < line_total
            && (line_beat > 0 || starts_seen[line_word(line_index)[31:28]] >= starts_needed(line_index))
            && chance(smp_percent)) begin
          smp_offer = 1'b1;
          offer_cycles = 0;
          smp_data = sample_beat(32'(line_word(line_index)[31:28]), 32'(line_beat));
        end
        if (smp_offer) begin
          smp_valid = 1'b1;
          smp_first = line_beat == 0;
          for (int k = 0; k < 2; k++) begin
            if (line_index == fault_line[k] && line_beat == fault_beat[k]) smp_first = !smp_first;
          end
          smp_frame = line_beat == 0 || !junk ? line_word(line_index)[31:28] : 4'(next_random());
          offer_cycles++;
        end else begin
          smp_valid = 1'b0;
          if (junk) begin
            smp_first = chance(50);
            smp_frame = 4'(next_random());
            smp_data[31:0] = next_random();
          end
        end
      end

      // SEED RECEIVER
      seed_ready = setup_cycles > 0 ? chance(50) : chance(ready_percent);
      rst_n = rst_now;

      // TRANSFERS AT THE NEXT EDGE
      dec_xfer = dec_valid && seen_dec_ready;
      smp_xfer = smp_valid && seen_smp_ready;
      seed_xfer = seen_seed_valid && seed_ready;
      if (checking && !rst_at_1 && (dec_xfer || smp_xfer || seed_xfer)) fail("handshake completes while rst_n is held low");

      if (setup_cycles == 0) begin
        if (dec_xfer) begin
          if (rst_now) begin
            dec_queue.push_back({dec_first, dec_data});
            dec_queue_index.push_back(dec_index % dec_count);
          end
          if (dec_first && dec_data[127:124] == TYPE_FRAME) starts_seen[dec_data[95:92]]++;
          dec_index++;
          dec_offer = 1'b0;
        end

        if (smp_xfer) begin
          if (test == "workload" && line_beat % CTU_BEATS == 0) begin
            if (line_beat > 0) begin
              ctu_gap_sum += cycle - ctu_start;
              ctu_gap_count++;
            end
            ctu_start = cycle;
          end
          if (rst_now && checking) sample_taken(smp_first, smp_frame);
          if (verbose && (line_beat % CTU_BEATS == 0 || line_beat == 1)) $display("%0d: sample frame %0d beat %0d taken", cycle, line_index, line_beat);
          line_beat++;
          smp_offer = 1'b0;
          if (line_beat == int'(line_word(line_index)[23:0])) begin
            line_index++;
            line_beat = 0;
            while (line_skipped.exists(line_index)) line_index++;
          end
        end

        if (checking && seen_seed_valid && seen_seed_first && packet_fill == 0 && header_cycle < 0) header_cycle = cycle;
        if (checking && seed_xfer) begin
          if (seen_seed_first && packet_fill != 0) begin
            fail($sformatf("seed packet of %0d beats", packet_fill));
            packet_fill = 0;
          end
          if (!seen_seed_first && packet_fill == 0) begin
            fail("seed beat without seed_first at a packet start");
          end else begin
            packet_beats[packet_fill] = seen_seed_data;
            packet_fill++;
          end
          if (packet_fill == PACKET_BEATS) begin
            judge_packet();
            if (packet_beats[0][53] && frame_active) frame_drained = 1'b1;
            packet_fill = 0;
            header_cycle = -1;
          end
        end

        // DECISION PARSER
        while (rst_now && checking && dec_queue.size() > 0 && !parse_holds(dec_queue[0][128], dec_queue[0][127:0])) begin
          logic [128:0] beat;
          int index;
          beat = dec_queue.pop_front();
          index = dec_queue_index.pop_front();
          parse_beat(beat[128], beat[127:0], index);
          if (verbose && beat[128] && beat[127:124] != TYPE_CTU) $display("%0d: decision beat %0d parsed: %032h", cycle, index, beat[127:0]);
          if (verbose && error_level && !predicted_level) begin
            $display("%0d: decision beat %0d raises an error: %0d %032h", cycle, index, beat[128], beat[127:0]);
          end
          if (parse_abort) begin
            smp_discard = 1'b1;
            smp_open = 1'b0;
            note_abort(1'b1);
          end
          if (beat[128] && beat[127:124] == TYPE_FRAME && frame_active && frame_received == 0 && parse_body == 0) begin
            smp_open = 1'b1;
            smp_number = frame_number;
            smp_total = frame_lower * CTU_BEATS;
            smp_position = 0;
          end
          expect_level(error_level);
        end
      end

      // RESET ACTS
      if (!rst_now) begin
        if (checking && reset_left == RESET_CYCLES) begin
          note_abort(1'b0);
          if (packet_fill > 0 && !packet_equals(next_packet, packet_fill)
              && !packet_equals(frame_first_packet, packet_fill) && !prefix_equals(packet_fill, 1'b0)) begin
            fail($sformatf("the packet cut by the reset matches nothing expected: header %032h", packet_beats[0]));
          end
          resets_done++;
        end
        packet_fill = 0;
        header_cycle = -1;
        dec_queue.delete();
        dec_queue_index.delete();
        parse_reset();
        smp_discard = 1'b1;
        smp_open = 1'b0;
        clear_levels();
      end

      // DEC_ERROR
      if (verbose && checking && seen_dec_error != error_at_1) $display("%0d: dec_error %0d", cycle, seen_dec_error);
      if (checking && rst_at_1) begin
        if (seen_dec_error && !error_at_1 && abort_waits_error) begin
          // the block aborts as it raises the flag, and packets offered before it were cut
          last_abort = cycle;
          abort_waits_error = 1'b0;
          pending = 0;
        end
        check_level(seen_dec_error);
      end
      error_at_1 = seen_dec_error;

      // HISTORY
      stalled_valid = seen_seed_valid && !seed_ready;
      stalled_first = seen_seed_first;
      stalled_data = seen_seed_data;
      // The source offers the next pass only once the reset is over, so no
      // beat of it is lost at the edge that starts the reset.
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) checking = 1'b1;
        if (reset_left == 0 && setup_cycles == 0) dec_limit = plan_index < plan_count ? plan_end[plan_index] : dec_total;
      end
      rst_at_2 = rst_at_1;
      rst_at_1 = rst_now;

      // IDLE
      if (test == "idle" && checking && dec_index == dec_total && dec_queue.size() == 0) begin
        logic [131:0] outputs;
        outputs = {seen_dec_ready, seen_smp_ready, seen_seed_valid, seen_dec_error, seen_seed_data};
        if (quiet_since < 0) quiet_since = cycle;
        if (cycle == quiet_since + IDLE_SETTLE) idle_outputs = outputs;
        if (cycle > quiet_since + IDLE_SETTLE && outputs != idle_outputs && !idle_moved) begin
          fail("an output moved while the block is idle");
          idle_moved = 1'b1;
        end
      end

      // END OF RUN
      if (checking && dec_index == dec_total && line_index == line_total && next_packet == expected_total
          && plan_index == plan_count && reset_left == 0
          && (test != "idle" || (quiet_since >= 0 && cycle >= quiet_since + IDLE_SETTLE + IDLE_CYCLES))) begin
        if (done_since < 0) done_since = cycle;
        if (cycle >= done_since + DRAIN_CYCLES) break;
      end
      if (cycle > watchdog_limit) begin
        fail($sformatf("watchdog: decision beat %0d of %0d, sample frame %0d of %0d at beat %0d, seed packet %0d of %0d, reset %0d of %0d",
                       dec_index, dec_total, line_index, line_total, line_beat,
                       next_packet, expected_total, plan_index, plan_count));
        break;
      end
    end

    // FINAL CHECKS
    if (packet_fill != 0) fail($sformatf("seed packet left at %0d beats", packet_fill));
    if (pending != 0) fail($sformatf("%0d packets of a frame that was never cut", pending));
    if (level_queue.size() > 0) fail($sformatf("dec_error never became %0d", level_queue[0]));
    if (test == "workload") begin
      longint mean;
      real    ratio;
      if (ctu_gap_count == 0) begin
        fail("the workload measured no CTU interval");
      end else begin
        mean = (ctu_gap_sum + ctu_gap_count - 1) / ctu_gap_count;
        ratio = real'(mean) * LANES / 2304.0;
        $display("FIGURE ctu_cycles %0d", mean);
        $display("FIGURE lanes %0d", LANES);
        $display("ctu_cycles * LANES / 2304 = %0.4f over %0d intervals", ratio, ctu_gap_count);
        if (ratio > 1.05) fail($sformatf("CTU interval ratio %0.4f is above 1.05", ratio));
      end
    end
    $display("run %s: %0d cycles, %0d of %0d seed packets, %0d resets", test, cycle, next_packet,
             expected_total, resets_done);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
