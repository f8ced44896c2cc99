// Unit testbench of the decision input against a packet-level reference of framing and errors.
`timescale 1ns / 1ps

module lps_dec_in_tb;
  import lps_pkg::*;

  localparam int WATCHDOG_CYCLES = 300000;

  // DEVICE UNDER TEST

  logic         clk = 1'b0;
  logic         rst_pin_n = 1'b0;
  logic         rst_n = 1'b0;
  logic         clear = 1'b0;
  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic         dec_first = 1'b0;
  logic [127:0] dec_data = '0;
  logic         config_ready;
  logic         frame_start_ready;
  logic         frame_active = 1'b0;
  logic         frame_reject = 1'b0;
  logic [6:0]   top_cols = '0;
  logic [6:0]   top_rows = '0;
  logic         ctu_ready;
  logic         config_valid;
  logic [127:0] config_data;
  logic         frame_start_valid;
  logic [127:0] frame_start_data;
  logic         ctu_valid;
  logic         ctu_first;
  logic [127:0] ctu_data;
  logic         error_event;
  logic         abort_event;

  logic         busy = 1'b0;                     // frame start being checked
  logic         config_chance = 1'b0;
  logic         ctu_chance = 1'b0;

  assign config_ready = !frame_active & !busy & config_chance;
  assign frame_start_ready = !frame_active & !busy;
  assign ctu_ready = ctu_chance;

  lps_dec_in dut (
    .clk               (clk),
    .rst_pin_n         (rst_pin_n),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .clear             (clear),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_first         (dec_first),
    .dec_data          (dec_data),
    .config_ready      (config_ready),
    .frame_start_ready (frame_start_ready),
    .frame_active      (frame_active),
    .frame_reject      (frame_reject),
    .top_cols          (top_cols),
    .top_rows          (top_rows),
    .ctu_ready         (ctu_ready),
    .config_valid      (config_valid),
    .config_data       (config_data),
    .frame_start_valid (frame_start_valid),
    .frame_start_data  (frame_start_data),
    .ctu_valid         (ctu_valid),
    .ctu_first         (ctu_first),
    .ctu_data          (ctu_data),
    .error_event       (error_event),
    .abort_event       (abort_event)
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

  // STREAM

  typedef logic [128:0] beat_t;                  // {dec_first, dec_data}

  beat_t stream [$];

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic beat_t config_beat(input int rung);
    logic [127:0] data;
    data = random_data();
    data[127:124] = TYPE_CONFIG;
    data[123] = 1'b0;
    data[122:120] = 3'(rung);
    return {1'b1, data};
  endfunction

  // Bit 0 of a frame start tells the configuration model to accept it.
  function automatic beat_t frame_beat(input int width, input int height, input bit accept);
    logic [127:0] data;
    data = random_data();
    data[127:124] = TYPE_FRAME;
    data[119:108] = 12'(width);
    data[107:96] = 12'(height);
    data[0] = accept;
    return {1'b1, data};
  endfunction

  function automatic beat_t ctu_header(input int x, input int y, input bit last);
    logic [127:0] data;
    data = random_data();
    data[127:124] = TYPE_CTU;
    data[123:118] = 6'(x);
    data[117:112] = 6'(y);
    data[111] = last;
    return {1'b1, data};
  endfunction

  function automatic void add_ctu(input int x, input int y, input bit last, input int cut);
    stream.push_back(ctu_header(x, y, last));
    for (int k = 1; k <= 8 && k != cut; k++) begin
      stream.push_back({1'b0, random_data()});
    end
  endfunction

  // A run of frames with faults drawn at random. Every frame either
  // receives all its CTU packets or meets a fault that aborts it.
  function automatic void make_stream(input int frames, input int fault_percent);
    for (int f = 0; f < frames; f++) begin
      int width;
      int height;
      int cols;
      int rows;
      bit accept;
      for (int c = $urandom_range(2); c > 0; c--) begin
        stream.push_back(config_beat($urandom_range(1, 5)));
      end
      if ($urandom_range(99) < fault_percent) begin
        case ($urandom_range(3))
          0: stream.push_back({1'b1, 4'($urandom_range(4, 15)), random_data()[123:0]});
          1: stream.push_back(config_beat($urandom_range(1) ? 0 : $urandom_range(6, 7)));
          2: stream.push_back({1'b0, random_data()});
          default: add_ctu(0, 0, 1'b0, 0);
        endcase
      end
      width = $urandom_range(1, 256);
      height = $urandom_range(1, 192);
      cols = (width + 63) / 64;
      rows = (height + 63) / 64;
      accept = $urandom_range(99) < 85;
      stream.push_back(frame_beat(width, height, accept));
      for (int y = 0; y < rows; y++) begin
        for (int x = 0; x < cols; x++) begin
          bit last;
          last = (x == cols - 1) && (y == rows - 1);
          if ($urandom_range(99) < fault_percent) begin
            case ($urandom_range(5))
              0: add_ctu(x, y, last, $urandom_range(1, 8));
              1: add_ctu(x + 1, y, last, 0);
              2: add_ctu(x, y, !last, 0);
              3: stream.push_back(config_beat($urandom_range(1, 5)));
              4: stream.push_back({1'b0, random_data()});
              default: stream.push_back({1'b1, 4'($urandom_range(4, 15)), random_data()[123:0]});
            endcase
          end
          add_ctu(x, y, last, 0);
        end
      end
      if ($urandom_range(99) < fault_percent) begin
        add_ctu(0, 0, 1'b0, 0);
      end
    end
  endfunction

  // REFERENCE
  // Classifies each beat in push order as the specification does and
  // queues the events the decision input must show.

  typedef enum int {
    EVENT_CONFIG,
    EVENT_FRAME,
    EVENT_HEADER,
    EVENT_BODY,
    EVENT_ERROR,
    EVENT_ABORT
  } event_kind_t;

  typedef struct {
    event_kind_t  kind;
    logic [127:0] data;
  } event_t;

  event_t expected [$];

  bit reference_discard;
  bit reference_in_body;
  int reference_body;
  bit reference_active;
  bit reference_done;
  bit reference_last;
  int reference_cols;
  int reference_rows;
  int reference_x;
  int reference_y;

  function automatic void expect_event(input event_kind_t kind, input logic [127:0] data);
    event_t e;
    e.kind = kind;
    e.data = data;
    expected.push_back(e);
  endfunction

  function automatic void reference_reset();
    reference_discard = 1'b1;
    reference_in_body = 1'b0;
    reference_active = 1'b0;
    reference_done = 1'b0;
  endfunction

  function automatic void reference_error();
    expect_event((reference_active && !reference_done) ? EVENT_ABORT : EVENT_ERROR, '0);
    if (reference_active) begin
      reference_active = 1'b0;
    end
    reference_in_body = 1'b0;
    reference_discard = 1'b1;
  endfunction

  function automatic void reference_start(input logic [127:0] data);
    logic [3:0] kind;
    logic [2:0] rung;
    kind = data[127:124];
    rung = data[122:120];
    if ((kind == TYPE_CONFIG || kind == TYPE_FRAME) && reference_active) begin
      if (!reference_done) begin
        reference_error();
      end else begin
        reference_active = 1'b0;
      end
    end
    if (reference_discard && kind != TYPE_CONFIG && kind != TYPE_FRAME) begin
      return;
    end
    if (kind == TYPE_CONFIG) begin
      if (rung == 3'd0 || rung > 3'd5) begin
        reference_error();
      end else begin
        expect_event(EVENT_CONFIG, data);
        reference_discard = 1'b0;
      end
    end else if (kind == TYPE_FRAME) begin
      expect_event(EVENT_FRAME, data);
      reference_discard = !data[0];
      reference_active = data[0];
      reference_done = 1'b0;
      reference_last = 1'b0;
      reference_cols = (int'(data[119:108]) + 63) / 64;
      reference_rows = (int'(data[107:96]) + 63) / 64;
      reference_x = 0;
      reference_y = 0;
    end else if (kind == TYPE_CTU) begin
      if (!reference_active || reference_done) begin
        reference_error();
      end else if (data[123:118] != 6'(reference_x) || data[117:112] != 6'(reference_y)
                   || data[111] != (reference_x == reference_cols - 1 && reference_y == reference_rows - 1)) begin
        reference_error();
      end else begin
        expect_event(EVENT_HEADER, data);
        reference_last = data[111];
        reference_in_body = 1'b1;
        reference_body = 0;
        reference_x++;
        if (reference_x == reference_cols) begin
          reference_x = 0;
          reference_y++;
        end
      end
    end else begin
      reference_error();
    end
  endfunction

  function automatic void reference_beat(input beat_t beat);
    if (reference_in_body) begin
      if (beat[128]) begin
        reference_error();
        reference_start(beat[127:0]);
      end else begin
        expect_event(EVENT_BODY, beat[127:0]);
        reference_body++;
        if (reference_body == 8) begin
          reference_in_body = 1'b0;
          reference_done = reference_last;
        end
      end
    end else if (!beat[128]) begin
      if (!reference_discard) begin
        reference_error();
      end
    end else begin
      reference_start(beat[127:0]);
    end
  endfunction

  function automatic void observe(input event_kind_t kind, input logic [127:0] data);
    event_t e;
    if (expected.size() == 0) begin
      check(1'b0, $sformatf("unexpected event %s", kind.name()));
      return;
    end
    e = expected.pop_front();
    check(e.kind == kind, $sformatf("event %s, expected %s", kind.name(), e.kind.name()));
    check(e.data == data, $sformatf("%s data differs", kind.name()));
  endfunction

  // CONFIGURATION AND SEQUENCER MODEL

  int  stream_index = 0;
  int  valid_percent = 100;
  int  ready_percent = 100;
  int  busy_count = 0;
  bit  busy_accept;
  int  end_count = 0;                            // cycles to the end of an aborted or done frame
  bit  end_is_abort;
  bit  model_done;
  bit  model_last;
  int  model_body;
  bit  sending = 1'b1;
  bit  start_seen = 1'b0;
  logic [127:0] start_data;

  task automatic step();
    // inputs for this cycle
    frame_reject = 1'b0;
    clear = 1'b0;
    if (start_seen) begin
      start_seen = 1'b0;
      busy = 1'b1;
      busy_count = $urandom_range(2, 20);
      busy_accept = start_data[0];
      top_cols = 7'((int'(start_data[119:108]) + 63) / 64);
      top_rows = 7'((int'(start_data[107:96]) + 63) / 64);
    end
    if (busy_count == 1) begin
      busy = 1'b0;
      frame_active = busy_accept;
      frame_reject = !busy_accept;
      model_done = 1'b0;
    end
    if (busy_count > 0) busy_count--;
    if (end_count == 1) begin
      clear = end_is_abort;
      frame_active = 1'b0;
    end
    if (end_count > 0) end_count--;
    dec_valid = sending && (stream_index < stream.size()) && ($urandom_range(99) < valid_percent);
    {dec_first, dec_data} = (stream_index < stream.size()) ? stream[stream_index] : '0;
    config_chance = $urandom_range(99) < ready_percent;
    ctu_chance = $urandom_range(99) < ready_percent;
    #0.1;

    // registered events of the last cycle come first
    if (error_event) begin
      observe(abort_event ? EVENT_ABORT : EVENT_ERROR, '0);
      if (abort_event && end_count == 0) begin
        end_count = $urandom_range(1, 30);
        end_is_abort = 1'b1;
      end
    end
    check(!abort_event || error_event, "abort_event only with error_event");

    // transfers at the coming edge
    if (dec_valid && dec_ready) begin
      reference_beat(stream[stream_index]);
      stream_index++;
    end
    if (config_valid && config_ready) begin
      observe(EVENT_CONFIG, config_data);
    end
    if (frame_start_valid && frame_start_ready) begin
      observe(EVENT_FRAME, frame_start_data);
      start_seen = 1'b1;
      start_data = frame_start_data;
    end
    if (ctu_valid && ctu_ready) begin
      observe(ctu_first ? EVENT_HEADER : EVENT_BODY, ctu_data);
      if (ctu_first) begin
        model_last = ctu_data[111];
        model_body = 0;
      end else begin
        model_body++;
        if (model_body == 8 && model_last && end_count == 0) begin
          end_count = $urandom_range(1, 30);
          end_is_abort = 1'b0;
        end
      end
    end
    check(!(config_valid && frame_start_valid) && !(config_valid && ctu_valid) && !(frame_start_valid && ctu_valid),
          "one output valid at a time");
    @(negedge clk);
  endtask

  task automatic run_stream(input string name, input int valid_chance, input int ready_chance);
    int start_failed;
    int start_index;
    start_failed = failed;
    start_index = stream_index;
    valid_percent = valid_chance;
    ready_percent = ready_chance;
    while (stream_index < stream.size() || expected.size() != 0 || busy || start_seen || end_count != 0) begin
      step();
    end
    repeat (40) step();
    check(expected.size() == 0, "every expected event seen");
    $display("%s: %0d beats, %0d failures", name, stream.size() - start_index, failed - start_failed);
  endtask

  task automatic reset_block(input int length);
    @(negedge clk);
    rst_pin_n = 1'b0;
    for (int c = 0; c < length; c++) begin
      @(posedge clk);
      #0.1;
      check(!dec_ready, "dec_ready low from the edge that samples rst_n low");
      rst_n = rst_pin_n;
      @(negedge clk);
    end
    rst_pin_n = 1'b1;
    @(posedge clk);
    #0.1;
    check(!dec_ready, "dec_ready low in the first cycle after reset");
    rst_n = 1'b1;
    frame_active = 1'b0;
    busy = 1'b0;
    busy_count = 0;
    end_count = 0;
    reference_reset();
    @(negedge clk);
  endtask

  // TESTS

  initial begin
    reset_block(4);

    make_stream(30, 0);
    run_stream("clean frames", 100, 100);
    make_stream(40, 0);
    run_stream("clean frames, random valid and ready", 50, 50);
    make_stream(80, 15);
    run_stream("faults", 70, 60);
    make_stream(80, 30);
    run_stream("many faults, slow sink", 90, 20);
    make_stream(60, 20);
    run_stream("faults, slow source", 20, 90);

    // reset inside a CTU packet: the rest of that packet is discarded
    make_stream(2, 0);
    while (stream_index < stream.size() - 5) step();
    sending = 1'b0;
    repeat (40) step();
    check(expected.size() == 0, "every event before the reset seen");
    reset_block(4);
    sending = 1'b1;
    make_stream(3, 0);
    run_stream("reset in a CTU packet", 80, 80);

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
