// Decision stream input buffer, packet framing and checks.
module lps_dec_in
  import lps_pkg::*;
(
  input  logic         clk,
  input  logic         rst_pin_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,

  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic         dec_first,
  input  logic [127:0] dec_data,

  input  logic         config_ready,
  input  logic         frame_start_ready,
  input  logic         frame_active,
  input  logic         frame_reject,
  input  logic [6:0]   top_cols,
  input  logic [6:0]   top_rows,
  input  logic         ctu_ready,

  output logic         config_valid,
  output logic [127:0] config_data,
  output logic         frame_start_valid,
  output logic [127:0] frame_start_data,
  output logic         ctu_valid,
  output logic         ctu_first,
  output logic [127:0] ctu_data,
  output logic         error_event,
  output logic         abort_event
);

  // SKID BUFFER

  logic         push;
  logic         pop;
  logic         head_valid;
  logic         head_first;
  logic [127:0] head_data;
  logic         skid_valid;
  logic         skid_first;
  logic [127:0] skid_data;
  logic         head_load;
  logic         skid_load;
  logic         skid_filled;                   // skid entry full in the next cycle
  logic         head_valid_next;
  logic         skid_valid_next;
  logic         head_clk;
  logic         skid_clk;

  assign push = dec_valid & dec_ready;

  // The skid entry is only ever full behind a full head, so the head
  // reloads from the skid entry first and from the port otherwise.
  assign head_load = (pop | !head_valid) & (skid_valid | push);
  assign skid_load = push & head_valid & !pop;
  assign skid_filled = (skid_valid & !pop) | skid_load;

  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    if (!rst_n) begin
      head_valid_next = 1'b0;
      skid_valid_next = 1'b0;
    end else begin
      head_valid_next = (head_valid & !pop) | skid_valid | push;
      skid_valid_next = skid_filled;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= rst_n & !skid_filled;
    end
  end

  lps_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_first <= skid_valid ? skid_first : dec_first;
    head_data <= skid_valid ? skid_data : dec_data;
  end

  lps_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_first <= dec_first;
    skid_data <= dec_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && skid_valid));
      assert (head_valid || !skid_valid);
    end
  end

  // PACKET DECODE

  logic [3:0] head_type;
  logic [2:0] head_rung;
  logic       is_config;
  logic       is_frame;
  logic       is_ctu;
  logic       rung_known;
  logic       start_ok;
  logic       discard;                           // dropping beats until a packet start
  logic       discard_next;
  logic       discarding;
  logic       in_ctu;                            // CTU beats 1 to 8 expected
  logic       in_ctu_next;
  logic [2:0] body_count;
  logic [2:0] body_count_next;
  logic       expect_start;
  logic       order_ok;
  logic       frame_done;                        // last CTU packet of the frame taken
  logic       frame_done_next;
  logic       header_valid;
  logic       body_valid;
  logic       cut_short;
  logic       inside_frame;
  logic       error_now;
  logic       error_event_next;
  logic       abort_event_next;
  logic       drop;
  logic       start_taken;
  logic       examine;
  logic       checking;

  // No beat is examined while a frame start is being checked, so that the
  // beats after it are judged against the verdict.
  assign checking = !frame_active & !frame_start_ready;
  assign examine = head_valid & !checking;

  assign head_type = head_data[127:124];
  assign head_rung = head_data[122:120];
  assign is_config = head_type == TYPE_CONFIG;
  assign is_frame = head_type == TYPE_FRAME;
  assign is_ctu = head_type == TYPE_CTU;
  assign rung_known = (head_rung != 3'd0) & (head_rung <= 3'd5);
  assign start_ok = head_first & (is_config | is_frame);
  assign discarding = discard | clear | frame_reject;
  assign expect_start = !in_ctu | discarding;

  assign config_valid = examine & expect_start & head_first & is_config & rung_known;
  assign frame_start_valid = examine & expect_start & head_first & is_frame;
  assign header_valid = examine & !in_ctu & !discarding & head_first & is_ctu & frame_active & order_ok;
  assign body_valid = examine & !expect_start & !head_first;
  assign ctu_valid = header_valid | body_valid;
  assign ctu_first = !in_ctu;

  // ERRORS
  // A beat that cuts a CTU packet short, or a configuration or frame start
  // inside a frame, is kept and examined again as a packet start.

  assign cut_short = examine & in_ctu & !discarding & head_first;
  assign inside_frame = examine & expect_start & !discarding & start_ok & frame_active & !frame_done;

  always_comb begin
    error_now = 1'b0;
    if (examine && expect_start) begin
      if (!head_first) begin
        error_now = !discarding;
      end else if (is_config) begin
        error_now = !rung_known | inside_frame;
      end else if (is_frame) begin
        error_now = inside_frame;
      end else if (is_ctu) begin
        error_now = !discarding & !(frame_active & order_ok);
      end else begin
        error_now = !discarding;
      end
    end else begin
      error_now = cut_short;
    end
  end

  assign drop = examine & ((discarding & !start_ok) | (error_now & !cut_short & !inside_frame));
  assign start_taken = (config_valid & config_ready) | (frame_start_valid & frame_start_ready);
  assign pop = drop | start_taken | (ctu_valid & ctu_ready);

  assign config_data = head_data;
  assign frame_start_data = head_data;
  assign ctu_data = head_data;

  // FRAMING STATE

  always_comb begin
    discard_next = discard;
    if (!rst_n) begin
      discard_next = 1'b1;
    end else if (start_taken) begin
      discard_next = 1'b0;
    end else if (error_now || clear || frame_reject) begin
      discard_next = 1'b1;
    end
  end

  always_comb begin
    in_ctu_next = in_ctu;
    if (!rst_n || error_now || clear || frame_reject) begin
      in_ctu_next = 1'b0;
    end else if (header_valid && ctu_ready) begin
      in_ctu_next = 1'b1;
    end else if (body_valid && ctu_ready && body_count == 3'd7) begin
      in_ctu_next = 1'b0;
    end
  end

  always_comb begin
    body_count_next = body_count;
    if (!rst_n || (header_valid && ctu_ready)) begin
      body_count_next = '0;
    end else if (body_valid && ctu_ready) begin
      body_count_next = body_count + 3'd1;
    end
  end

  // An error after the frame's last CTU packet sets dec_error but lets the
  // frame drain, so only earlier errors abort it.
  always_comb begin
    error_event_next = error_event;
    abort_event_next = abort_event;
    error_event_next = rst_n & error_now;
    abort_event_next = rst_n & error_now & frame_active & !frame_done;
  end

  // RASTER ORDER

  logic [5:0] next_x;
  logic [5:0] next_y;
  logic       last_header;                       // body of the last CTU packet follows
  logic [5:0] next_x_next;
  logic [5:0] next_y_next;
  logic       last_header_next;
  logic       last_x;
  logic       last_y;

  assign last_x = {1'b0, next_x} == top_cols - 7'd1;
  assign last_y = {1'b0, next_y} == top_rows - 7'd1;
  assign order_ok = !frame_done
                  & (head_data[123:118] == next_x)
                  & (head_data[117:112] == next_y)
                  & (head_data[111] == (last_x & last_y));

  always_comb begin
    next_x_next = next_x;
    next_y_next = next_y;
    last_header_next = last_header;
    frame_done_next = frame_done;
    if (!rst_n || !frame_active) begin
      next_x_next = '0;
      next_y_next = '0;
      last_header_next = 1'b0;
      frame_done_next = 1'b0;
    end else if (header_valid && ctu_ready) begin
      next_x_next = last_x ? 6'd0 : next_x + 6'd1;
      next_y_next = last_x ? next_y + 6'd1 : next_y;
      last_header_next = last_x & last_y;
    end else if (body_valid && ctu_ready && body_count == 3'd7) begin
      frame_done_next = last_header;
    end
  end

  // CONTROL GATE

  logic control_clk;
  logic control_enable;

  // Inside a frame every load comes with a pop or an error, and the raster
  // registers return to 0 after it. skid_load holds the late dec_valid and
  // comes last.
  assign control_enable = !rst_n | clear | frame_reject | error_event | abort_event
                        | (!frame_active & ((next_x != 6'd0) | last_header | frame_done))
                        | error_now | pop | skid_load;

  lps_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    skid_valid <= skid_valid_next;
    discard <= discard_next;
    in_ctu <= in_ctu_next;
    body_count <= body_count_next;
    error_event <= error_event_next;
    abort_event <= abort_event_next;
    next_x <= next_x_next;
    last_header <= last_header_next;
    frame_done <= frame_done_next;
  end

  // STATE GATE

  logic state_clk;
  logic state_enable;

  // Too late for the compare, so the gate opens while a beat is buffered or
  // pushed, at the last column, and to return next_y to 0 after a frame.
  // push is late but already enables u_head_gate.
  assign state_enable = !rst_n | head_valid | skid_valid | last_x
                      | (!frame_active & (next_y != 6'd0)) | push;

  lps_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    head_valid <= head_valid_next;
    next_y <= next_y_next;
  end

  // RULES

  // No register behind a closed gate may have a next state that differs from
  // its value.
  always @(posedge clk) begin
    if (rst_n && !control_enable) begin
      assert ({skid_valid_next, discard_next, in_ctu_next, body_count_next, error_event_next,
               abort_event_next, next_x_next, last_header_next, frame_done_next}
              == {skid_valid, discard, in_ctu, body_count, error_event, abort_event,
                  next_x, last_header, frame_done});
    end
    if (rst_n && !state_enable) begin
      assert ({head_valid_next, next_y_next} == {head_valid, next_y});
    end
  end

endmodule
