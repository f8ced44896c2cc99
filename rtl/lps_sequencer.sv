// Rung sequencer with CTU dispatch, sample port framing and frame abort.
module lps_sequencer
  import lps_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_pin_n,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // sample port
  input  logic                   smp_valid,
  input  logic                   smp_first,
  input  logic [3:0]             smp_frame,
  output logic                   smp_ready,
  output logic                   lane_accept,
  output logic                   lane_clear,

  // frame constants
  input  logic                   frame_accept,
  input  logic [3:0]             frame_number,
  input  logic [11:0]            top_width,
  input  logic [11:0]            top_height,
  input  logic [6:0]             top_cols,
  input  logic [6:0]             top_rows,
  input  logic [RUNGS-1:0][11:0] rung_width,
  input  logic [RUNGS-1:0][11:0] rung_height,
  input  logic [RUNGS-1:0][6:0]  rung_cols,
  input  logic [RUNGS-1:0][6:0]  rung_rows,
  input  logic [RUNGS-1:0][21:0] rung_inv,
  input  logic [RUNGS-1:0][21:0] rung_q,
  input  logic [RUNGS-1:0][7:0]  rung_depth_map,
  input  logic [RUNGS-1:0][15:0] rung_lambda,
  input  logic [RUNGS-1:0][31:0] rung_rate,
  input  logic [RUNGS-1:0][10:0] vector_base,
  input  logic [RUNGS-1:0][8:0]  tree_base,
  input  logic [6:0]             top_rows_scaled,

  // frame control
  input  logic                   dec_abort_event,
  output logic                   clear,
  output logic                   frame_end,
  output logic                   error_event,
  output logic [6:0]             rows_evaluated_1,

  // evaluator
  input  logic                   ctu_start_ready,
  input  logic                   result_valid,
  output logic                   ctu_start,
  output logic [127:0]           ctu_samples,
  output logic [7:0]             ctu_depth_map,
  output logic [15:0]            ctu_lambda,
  output logic [31:0]            ctu_rate,
  output logic [8:0]             ctu_tree_addr,

  // tree store sample port
  output logic                   sample_read_req,
  output logic [8:0]             sample_read_addr,
  input  logic                   sample_read_grant,
  input  logic                   sample_read_valid,
  input  logic [127:0]           sample_read_data,

  // seed output
  input  logic [RUNGS-1:0][6:0]  rows_sent,
  input  logic                   packet_in_progress,
  input  logic                   frame_drained,
  input  logic                   desc_ready,
  output logic                   desc_valid,
  output logic [2:0]             desc_rung,        // rung index, r - 1
  output logic [5:0]             desc_x,
  output logic [5:0]             desc_y,
  output logic                   desc_first,
  output logic                   desc_last,
  output logic                   desc_row_end,
  output logic [8:0]             desc_tree_addr,
  output logic [10:0]            desc_vector_addr,
  output logic [3:0]             desc_column_mask,
  output logic [3:0]             desc_row_mask,
  output logic                   seed_hold
);

  localparam int BEAT_BITS = $clog2(CTU_BEATS);

  // FRAME STATE

  logic frame_running;
  logic aborting;
  logic abort_request;
  logic abort_done;
  logic smp_error;
  logic clear_q;
  logic lane_clear_q;
  logic drop;
  logic frame_running_next;
  logic aborting_next;
  logic clear_q_next;
  logic lane_clear_q_next;
  logic frame_end_next;
  logic error_event_next;

  assign abort_request = (dec_abort_event | smp_error) & frame_running & ~frame_drained;
  assign abort_done = aborting & ~packet_in_progress;

  always_comb begin
    frame_running_next = frame_running;
    aborting_next = aborting;
    clear_q_next = clear_q;
    lane_clear_q_next = lane_clear_q;
    frame_end_next = frame_end;
    error_event_next = error_event;
    if (!rst_n) begin
      frame_running_next = 1'b0;
      aborting_next = 1'b0;
      clear_q_next = 1'b0;
      lane_clear_q_next = 1'b1;
      frame_end_next = 1'b0;
      error_event_next = 1'b0;
    end else begin
      frame_running_next = frame_accept | (frame_running & ~frame_drained & ~abort_done);
      aborting_next = abort_request | (aborting & ~abort_done);
      clear_q_next = abort_done;
      lane_clear_q_next = abort_done | drop;
      frame_end_next = frame_drained | abort_done;
      error_event_next = smp_error;
    end
  end

  assign clear = clear_q;
  assign lane_clear = lane_clear_q;
  assign seed_hold = aborting | clear_q;

  // SHARED MULTIPLIER

  // Rung positions are products of a 12-bit pixel position and a 22-bit
  // Q16.16 factor, kept as bits [33:16]. The order logic has priority.
  logic        order_mul_req;
  logic        order_mul_grant;
  logic [11:0] order_mul_operand;
  logic [21:0] order_mul_factor;
  logic [4:0]  order_mul_tag;
  logic        sampler_mul_req;
  logic        sampler_mul_grant;
  logic [11:0] sampler_mul_operand;
  logic [21:0] sampler_mul_factor;
  logic [3:0]  sampler_mul_tag;

  logic [3:0]  mul_valid;
  logic [3:0]  mul_valid_next;
  logic        mul_operand_clk;
  logic        mul_partial_clk;
  logic        mul_sum_clk;
  logic        mul_result_clk;
  logic [11:0] mul_operand;
  logic [21:0] mul_factor;
  logic [5:0]  mul_tag_0;                          // client and tag
  logic [5:0]  mul_tag_1;
  logic [5:0]  mul_tag_2;
  logic [5:0]  mul_tag_3;
  logic [17:0] mul_partial_0;
  logic [17:0] mul_partial_1;
  logic [17:0] mul_partial_2;
  logic [15:0] mul_partial_3;
  logic [11:0] mul_sum_low;                        // bits [23:12] of the low half
  logic [21:0] mul_sum_high;
  logic [17:0] mul_result;

  assign order_mul_grant = order_mul_req;
  assign sampler_mul_grant = sampler_mul_req & ~order_mul_req;

  always_comb begin
    mul_valid_next = mul_valid;
    if (!rst_n || clear_q) begin
      mul_valid_next = '0;
    end else begin
      mul_valid_next = {mul_valid[2:0], order_mul_req | sampler_mul_req};
    end
  end

  lps_clock_gate u_mul_operand_gate (
    .clk       (clk),
    .enable    (order_mul_req | sampler_mul_req),
    .scan_en   (scan_en),
    .gated_clk (mul_operand_clk)
  );

  always_ff @(posedge mul_operand_clk) begin
    if (order_mul_req) begin
      mul_operand <= order_mul_operand;
      mul_factor <= order_mul_factor;
      mul_tag_0 <= {1'b0, order_mul_tag};
    end else begin
      mul_operand <= sampler_mul_operand;
      mul_factor <= sampler_mul_factor;
      mul_tag_0 <= {2'b10, sampler_mul_tag};
    end
  end

  lps_clock_gate u_mul_partial_gate (
    .clk       (clk),
    .enable    (mul_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (mul_partial_clk)
  );

  always_ff @(posedge mul_partial_clk) begin
    mul_partial_0 <= 18'(mul_operand) * 18'(mul_factor[5:0]);
    mul_partial_1 <= 18'(mul_operand) * 18'(mul_factor[11:6]);
    mul_partial_2 <= 18'(mul_operand) * 18'(mul_factor[17:12]);
    mul_partial_3 <= 16'(mul_operand) * 16'(mul_factor[21:18]);
    mul_tag_1 <= mul_tag_0;
  end

  lps_clock_gate u_mul_sum_gate (
    .clk       (clk),
    .enable    (mul_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (mul_sum_clk)
  );

  always_ff @(posedge mul_sum_clk) begin
    mul_sum_low <= 12'((24'(mul_partial_0) + {mul_partial_1, 6'd0}) >> 12);
    mul_sum_high <= 22'(mul_partial_2) + {mul_partial_3, 6'd0};
    mul_tag_2 <= mul_tag_1;
  end

  lps_clock_gate u_mul_result_gate (
    .clk       (clk),
    .enable    (mul_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (mul_result_clk)
  );

  always_ff @(posedge mul_result_clk) begin
    mul_result <= 18'((22'(mul_sum_low) + mul_sum_high) >> 4);
    mul_tag_3 <= mul_tag_2;
  end

  // EVALUATION ORDER

  logic       row_valid;
  logic       row_take;
  logic [2:0] row_rung;
  logic [5:0] row_index;
  logic [5:0] row_need_up;
  logic       row_last;

  lps_order u_order (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (clear_q | frame_end),
    .frame_accept     (frame_accept),
    .top_height       (top_height),
    .top_rows         (top_rows),
    .rung_height      (rung_height),
    .rung_rows        (rung_rows),
    .rung_inv         (rung_inv),
    .rung_q           (rung_q),
    .top_rows_scaled  (top_rows_scaled),
    .mul_req          (order_mul_req),
    .mul_grant        (order_mul_grant),
    .mul_operand      (order_mul_operand),
    .mul_factor       (order_mul_factor),
    .mul_tag          (order_mul_tag),
    .mul_result_valid (mul_valid[3] & ~mul_tag_3[5]),
    .mul_result_tag   (mul_tag_3[4:0]),
    .mul_result       (mul_result),
    .row_valid        (row_valid),
    .row_take         (row_take),
    .row_rung         (row_rung),
    .row_index        (row_index),
    .row_need_up      (row_need_up),
    .row_last         (row_last)
  );

  // TREE SAMPLING

  logic       sampler_start;
  logic       sampler_done;

  // ctu_samples holds until the next sampler start, which follows ctu_start.
  lps_tree_sampler u_tree_sampler (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (clear_q),
    .start             (sampler_start),
    .start_rung        (desc_rung),
    .start_column      (desc_x),
    .start_row         (desc_y),
    .top_width         (top_width),
    .top_height        (top_height),
    .top_cols          (top_cols),
    .rung_width        (rung_width),
    .rung_height       (rung_height),
    .rung_cols         (rung_cols),
    .rung_q            (rung_q),
    .tree_base         (tree_base),
    .mul_req           (sampler_mul_req),
    .mul_grant         (sampler_mul_grant),
    .mul_operand       (sampler_mul_operand),
    .mul_factor        (sampler_mul_factor),
    .mul_tag           (sampler_mul_tag),
    .mul_result_valid  (mul_valid[3] & mul_tag_3[5]),
    .mul_result_tag    (mul_tag_3[3:0]),
    .mul_result        (mul_result),
    .sample_read_req   (sample_read_req),
    .sample_read_addr  (sample_read_addr),
    .sample_read_grant (sample_read_grant),
    .sample_read_valid (sample_read_valid),
    .sample_read_data  (sample_read_data),
    .done              (sampler_done),
    .samples           (ctu_samples)
  );

  // DISPATCH

  typedef enum logic [2:0] {
    DISPATCH_ROW,
    DISPATCH_SETUP,
    DISPATCH_UPPER,
    DISPATCH_SAMPLE,
    DISPATCH_START
  } dispatch_state_t;

  dispatch_state_t       dispatch_state;
  logic [5:0]            need_up;
  logic                  last_row;
  logic [6:0]            columns;
  logic [8:0]            tree_row_offset;
  logic [10:0]           vector_row_offset;
  logic [1:0]            tree_slot;
  logic                  first_ctu;
  logic                  first_ctu_next;
  logic                  upper_ready;
  logic                  slot_free;
  logic                  slot_free_next;
  logic                  row_end;
  logic                  row_clk;
  logic                  ctu_clk;
  logic                  state_clk;
  logic [RUNGS-1:0][6:0] rows_evaluated;

  assign row_take = dispatch_state == DISPATCH_ROW && row_valid;
  assign columns = rung_cols[desc_rung];
  assign row_end = 7'(desc_x) + 7'd1 == columns;
  assign tree_slot = 2'(row_index % 6'd3);

  // Rung 1 needs no wait here because the order already issues its rows
  // only after the top rows they sample have been scaled.
  assign upper_ready = desc_rung == 3'd0 || rows_evaluated[desc_rung - 3'd1] > 7'(need_up);
  // slot_free is registered to keep the add off the path to ctu_start. It
  // only turns true during a row, so one cycle of delay loses nothing. It
  // holds in DISPATCH_ROW to let the state gate close there. It is read only
  // in DISPATCH_START, which is entered only from DISPATCH_SAMPLE.
  always_comb begin
    slot_free_next = slot_free;
    if (dispatch_state != DISPATCH_ROW) begin
      slot_free_next = 7'(rows_sent[desc_rung]) + 7'd3 > 7'(desc_y);
    end
  end

  always_ff @(posedge state_clk) begin
    slot_free <= slot_free_next;
  end

  assign ctu_start = dispatch_state == DISPATCH_START && slot_free && ctu_start_ready
                     && desc_ready && !aborting;
  assign sampler_start = dispatch_state == DISPATCH_UPPER && upper_ready;

  lps_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_take),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    desc_rung <= row_rung;
    desc_y <= row_index;
    need_up <= row_need_up;
    last_row <= row_last;
    tree_row_offset <= tree_base[row_rung] + (tree_slot[0] ? 9'(rung_cols[row_rung]) : 9'd0)
                       + (tree_slot[1] ? 9'({rung_cols[row_rung], 1'b0}) : 9'd0);
    vector_row_offset <= vector_base[row_rung] + (row_index[0] ? 11'({rung_cols[row_rung], 3'b000}) : 11'd0);
  end

  lps_clock_gate u_ctu_gate (
    .clk       (clk),
    .enable    (dispatch_state == DISPATCH_SETUP),
    .scan_en   (scan_en),
    .gated_clk (ctu_clk)
  );

  always_ff @(posedge ctu_clk) begin
    ctu_tree_addr <= tree_row_offset + 9'(desc_x);
    desc_vector_addr <= vector_row_offset + 11'({desc_x, 3'b000});
    for (int u = 0; u < 4; u++) begin
      desc_column_mask[u] <= {desc_x, 2'(u), 4'b0000} < rung_width[desc_rung];
      desc_row_mask[u] <= {desc_y, 2'(u), 4'b0000} < rung_height[desc_rung];
    end
  end

  always_ff @(posedge state_clk) begin
    if (!rst_n || clear_q) begin
      dispatch_state <= DISPATCH_ROW;
      desc_x <= '0;
    end else begin
      case (dispatch_state)
        DISPATCH_ROW: begin
          if (row_valid) begin
            dispatch_state <= DISPATCH_SETUP;
            desc_x <= '0;
          end
        end
        DISPATCH_SETUP: begin
          dispatch_state <= DISPATCH_UPPER;
        end
        DISPATCH_UPPER: begin
          if (upper_ready) begin
            dispatch_state <= DISPATCH_SAMPLE;
          end
        end
        DISPATCH_SAMPLE: begin
          if (sampler_done) begin
            dispatch_state <= DISPATCH_START;
          end
        end
        default: begin
          if (ctu_start) begin
            if (row_end) begin
              dispatch_state <= DISPATCH_ROW;
            end else begin
              dispatch_state <= DISPATCH_SETUP;
              desc_x <= desc_x + 6'd1;
            end
          end
        end
      endcase
    end
  end

  always_comb begin
    first_ctu_next = first_ctu;
    if (!rst_n) begin
      first_ctu_next = 1'b0;
    end else begin
      first_ctu_next = frame_accept | (first_ctu & ~ctu_start);
    end
  end

  assign desc_valid = ctu_start;
  assign desc_tree_addr = ctu_tree_addr;
  assign desc_first = first_ctu;
  assign desc_last = last_row & row_end;
  assign desc_row_end = row_end;
  assign ctu_depth_map = rung_depth_map[desc_rung];
  assign ctu_lambda = rung_lambda[desc_rung];
  assign ctu_rate = rung_rate[desc_rung];

  // ROWS EVALUATED

  // Results come back in dispatch order, so a small queue of the CTUs in
  // the evaluator tells which rung each result belongs to.
  logic [3:0][3:0] evaluating;                     // rung index and row end
  logic [1:0]      evaluating_push;
  logic [1:0]      evaluating_pop;
  logic [1:0]      evaluating_push_next;
  logic [1:0]      evaluating_pop_next;
  logic [2:0]      result_rung;
  logic            result_row_end;

  assign {result_rung, result_row_end} = evaluating[evaluating_pop];

  logic evaluating_clk;
  logic evaluated_clk;
  logic evaluated_reset;
  logic row_evaluated;

  always_comb begin
    evaluating_push_next = evaluating_push;
    evaluating_pop_next = evaluating_pop;
    if (!rst_n || clear_q) begin
      evaluating_push_next = '0;
      evaluating_pop_next = '0;
    end else begin
      if (ctu_start) begin
        evaluating_push_next = evaluating_push + 2'd1;
      end
      if (result_valid) begin
        evaluating_pop_next = evaluating_pop + 2'd1;
      end
    end
  end

  lps_clock_gate u_evaluating_gate (
    .clk       (clk),
    .enable    (ctu_start),
    .scan_en   (scan_en),
    .gated_clk (evaluating_clk)
  );

  always_ff @(posedge evaluating_clk) begin
    evaluating[evaluating_push] <= {desc_rung, row_end};
  end

  assign evaluated_reset = !rst_n || clear_q || frame_end;
  assign row_evaluated = result_valid && result_row_end;

  lps_clock_gate u_evaluated_gate (
    .clk       (clk),
    .enable    (evaluated_reset || row_evaluated),
    .scan_en   (scan_en),
    .gated_clk (evaluated_clk)
  );

  always_ff @(posedge evaluated_clk) begin
    if (evaluated_reset) begin
      rows_evaluated <= '0;
    end else begin
      rows_evaluated[result_rung] <= rows_evaluated[result_rung] + 7'd1;
    end
  end

  assign rows_evaluated_1 = rows_evaluated[0];

  // SAMPLE PORT

  // lane_accept opens the lane input gates in the cycle of the beat, so it
  // is only the pin and the ready flop. The framing checks look at the
  // registered pins one cycle later. A beat dropped while discarding is
  // flushed from the lanes with lane_clear, and smp_ready stays low until
  // the flush is done.
  logic                 discard;
  logic                 expect_first;
  logic                 accepted_q;
  logic                 first_q;
  logic [3:0]           frame_q;
  logic                 expected_first_q;
  logic                 first_q_next;
  logic [3:0]           frame_q_next;
  logic                 expected_first_q_next;
  logic                 frame_ok;
  logic                 take;
  logic [1:0]           pending;                   // CTUs started with beats to come
  logic [1:0]           pending_next;
  logic [BEAT_BITS-1:0] beat_count;
  logic                 beat_clk;
  logic                 beat_enable;
  logic [BEAT_BITS-1:0] beat_count_next;
  logic                 ctu_done;
  logic                 smp_ready_next;
  logic                 accepted_q_next;
  logic                 discard_next;
  logic                 expect_first_next;

  assign lane_accept = smp_valid & smp_ready;
  assign ctu_done = lane_accept && !discard && beat_count == BEAT_BITS'(CTU_BEATS - 1);
  assign pending_next = pending + 2'(ctu_start) - 2'(ctu_done);

  always_comb begin
    accepted_q_next = accepted_q;
    if (!rst_n) begin
      accepted_q_next = 1'b0;
    end else begin
      accepted_q_next = lane_accept;
    end
  end

  // The framing pins are read only in the cycle after a beat, when
  // accepted_q is set, so they load on lane_accept and hold otherwise.
  always_comb begin
    first_q_next = first_q;
    frame_q_next = frame_q;
    expected_first_q_next = expected_first_q;
    if (lane_accept) begin
      first_q_next = smp_first;
      frame_q_next = smp_frame;
      expected_first_q_next = expect_first;
    end
  end

  assign frame_ok = first_q && frame_q == frame_number;
  assign take = accepted_q & discard & frame_ok;
  assign drop = accepted_q & discard & ~frame_ok;
  assign smp_error = accepted_q & ~discard & (expected_first_q ? ~frame_ok : first_q);

  always_comb begin
    discard_next = discard;
    expect_first_next = expect_first;
    if (!rst_n || clear_q) begin
      discard_next = 1'b1;
      expect_first_next = 1'b0;
    end else begin
      discard_next = discard & ~take;
      expect_first_next = frame_accept | (expect_first & ~lane_accept);
    end
  end

  always_ff @(posedge state_clk) begin
    if (!rst_n || clear_q) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  always_comb begin
    beat_count_next = beat_count;
    if (!rst_n || clear_q || ctu_done) begin
      beat_count_next = '0;
    end else if (take) begin
      beat_count_next = BEAT_BITS'(1);
    end else if (lane_accept && !discard) begin
      beat_count_next = beat_count + BEAT_BITS'(1);
    end
  end

  // BEAT CLOCK GATE

  // The registers that load on a beat have a gate of their own, because it is
  // open in every cycle of a full-load frame. lane_accept is late and comes
  // last.
  assign beat_enable = !rst_n | clear_q | frame_accept | accepted_q | lane_accept;

  lps_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_enable),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_count <= beat_count_next;
    accepted_q <= accepted_q_next;
    expect_first <= expect_first_next;
    first_q <= first_q_next;
    frame_q <= frame_q_next;
    expected_first_q <= expected_first_q_next;
  end

  assign smp_ready_next = frame_running && !aborting && !smp_error && !drop && pending_next != 2'd0
                          && !(lane_accept && discard);

  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= rst_n & smp_ready_next;
    end
  end

  // CONTROL CLOCK GATE

  // The enable is the OR of the terms that load these registers. Each pulse
  // register is a term of its own so that it can fall again. smp_ready stays
  // on clk because it must clock in reset.
  logic control_clk;
  logic control_enable;

  assign control_enable = !rst_n | clear_q | aborting | frame_end | error_event | lane_clear_q
                          | (mul_valid != 4'd0) | (accepted_q & discard) | smp_error
                          | frame_accept | frame_drained | dec_abort_event
                          | order_mul_req | sampler_mul_req | ctu_start | result_valid;

  lps_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    frame_running <= frame_running_next;
    aborting <= aborting_next;
    clear_q <= clear_q_next;
    lane_clear_q <= lane_clear_q_next;
    frame_end <= frame_end_next;
    error_event <= error_event_next;
    mul_valid <= mul_valid_next;
    first_ctu <= first_ctu_next;
    evaluating_push <= evaluating_push_next;
    evaluating_pop <= evaluating_pop_next;
    discard <= discard_next;
  end

  // STATE CLOCK GATE

  // dispatch_state and desc_x leave DISPATCH_ROW only on row_valid, pending
  // moves only on ctu_start (DISPATCH_START) or a beat (lane_accept), and
  // slot_free loads outside DISPATCH_ROW. The late lane_accept comes last.
  logic state_enable;

  assign state_enable = !rst_n | clear_q | (dispatch_state != DISPATCH_ROW) | row_valid
                        | lane_accept;

  lps_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  // RULES

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(ctu_start && pending == 2'd3));
      assert (!(lane_accept && pending == 2'd0));
      assert (!(ctu_start && evaluating_push + 2'd1 == evaluating_pop));
    end
  end

  // No register behind a closed gate may have a next state that differs from
  // its value. The compare is a case equality so that a register that holds
  // an unknown value (first_q before the first beat) passes in the four-state
  // simulation.
  always @(posedge clk) begin
    if (rst_n && !control_enable) begin
      assert ({frame_running_next, aborting_next, clear_q_next, lane_clear_q_next, frame_end_next,
               error_event_next, mul_valid_next, first_ctu_next, evaluating_push_next,
               evaluating_pop_next, discard_next}
              === {frame_running, aborting, clear_q, lane_clear_q, frame_end,
                   error_event, mul_valid, first_ctu, evaluating_push,
                   evaluating_pop, discard});
    end
    if (rst_n && !beat_enable) begin
      assert ({beat_count_next, accepted_q_next, expect_first_next, first_q_next, frame_q_next,
               expected_first_q_next}
              === {beat_count, accepted_q, expect_first, first_q, frame_q, expected_first_q});
    end
    if (rst_n && !state_enable) begin
      assert ({pending_next, slot_free_next} === {pending, slot_free});
    end
  end

endmodule
