// Rung configuration registers, ladder check and derived frame constants.
module lps_cfg
  import lps_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   config_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]           config_data,
  output logic                   config_ready,
  input  logic                   frame_start_valid,
  input  logic [127:0]           frame_start_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   frame_start_ready,
  input  logic                   frame_end,
  input  logic                   error_event,

  output logic                   frame_accept,
  output logic                   frame_reject,
  output logic                   frame_active,
  output logic                   dec_error,

  output logic [2:0]             frame_channel,
  output logic [3:0]             frame_number,
  output logic [11:0]            top_width,
  output logic [11:0]            top_height,
  output logic [6:0]             top_cols,
  output logic [6:0]             top_rows,
  output logic [RUNGS-1:0][11:0] rung_width,
  output logic [RUNGS-1:0][11:0] rung_height,
  output logic [RUNGS-1:0][6:0]  rung_cols,
  output logic [RUNGS-1:0][6:0]  rung_rows,
  output logic [RUNGS-1:0][15:0] rung_ratio,
  output logic [RUNGS-1:0][21:0] rung_inv,
  output logic [RUNGS-1:0][21:0] rung_q,
  output logic [RUNGS-1:0][7:0]  rung_depth_map,
  output logic [RUNGS-1:0][15:0] rung_lambda,
  output logic [RUNGS-1:0][31:0] rung_rate,
  output logic [RUNGS-1:0][10:0] vector_base,
  output logic [RUNGS-1:0][8:0]  tree_base
);

  logic busy;                                    // frame start taken, check running
  logic busy_next;
  logic config_take;
  logic start_take;

  assign config_ready = !frame_active & !busy;
  assign frame_start_ready = !frame_active & !busy;
  assign config_take = config_valid & config_ready;
  assign start_take = frame_start_valid & frame_start_ready;

  // RUNG ENTRIES

  logic [RUNGS-1:0] configured;
  logic [RUNGS-1:0] configured_next;
  logic [2:0]       config_rung;
  logic [6:0]       config_cols;
  logic [6:0]       config_rows;

  assign config_rung = config_data[122:120];
  assign config_cols = 7'(({1'b0, config_data[103:92]} + 13'd63) >> 6);
  assign config_rows = 7'(({1'b0, config_data[91:80]} + 13'd63) >> 6);

  for (genvar r = 0; r < RUNGS; r++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [15:0] ratio;
    logic [11:0] width;
    logic [11:0] height;
    logic [7:0]  depth_map;
    logic [15:0] lambda;
    logic [31:0] rate;
    logic [6:0]  cols;
    logic [6:0]  rows;

    assign entry_write = config_take & (config_rung == 3'(r + 1));

    lps_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ratio <= config_data[119:104];
      width <= config_data[103:92];
      height <= config_data[91:80];
      depth_map <= config_data[79:72];
      lambda <= config_data[71:56];
      rate <= config_data[55:24];
      cols <= config_cols;
      rows <= config_rows;
    end

    assign rung_ratio[r] = ratio;
    assign rung_width[r] = width;
    assign rung_height[r] = height;
    assign rung_depth_map[r] = depth_map;
    assign rung_lambda[r] = lambda;
    assign rung_rate[r] = rate;
    assign rung_cols[r] = cols;
    assign rung_rows[r] = rows;

    always_comb begin
      configured_next[r] = configured[r];
      if (!rst_n) begin
        configured_next[r] = 1'b0;
      end else if (entry_write) begin
        configured_next[r] = 1'b1;
      end
    end
  end

  // FRAME START

  logic start_clk;

  lps_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start_take),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    frame_channel <= frame_start_data[122:120];
    top_width <= frame_start_data[119:108];
    top_height <= frame_start_data[107:96];
    frame_number <= frame_start_data[95:92];
    top_cols <= 7'(({1'b0, frame_start_data[119:108]} + 13'd63) >> 6);
    top_rows <= 7'(({1'b0, frame_start_data[107:96]} + 13'd63) >> 6);
  end

  // CHECK SEQUENCE
  // Ten divisions, inv then q for each rung, each with one load cycle, 22
  // quotient cycles and one finish cycle. The size product for the same
  // rung runs in the first 16 quotient cycles. The order dry run follows.

  logic [2:0]  rung;
  logic        kind;                             // 0 inv, 1 q
  logic [4:0]  step;
  logic [2:0]  rung_next;
  logic        kind_next;
  logic [4:0]  step_next;
  logic        dividing;
  logic        ordering;
  logic        ordering_next;
  logic        step_load;
  logic        step_finish;
  logic        division_done;
  logic        order_done;
  logic        order_pass;
  logic        checking;                         // final check cycle
  logic        checking_next;

  assign dividing = busy & !ordering & !checking;
  assign step_load = dividing & (step == 5'd0);
  assign step_finish = dividing & (step == 5'd23);
  assign division_done = step_finish & kind & (rung == 3'(RUNGS - 1));

  always_comb begin
    busy_next = busy;
    ordering_next = ordering;
    checking_next = checking;
    if (!rst_n) begin
      busy_next = 1'b0;
      ordering_next = 1'b0;
      checking_next = 1'b0;
    end else if (start_take) begin
      busy_next = 1'b1;
    end else if (checking) begin
      busy_next = 1'b0;
      checking_next = 1'b0;
    end else if (ordering) begin
      ordering_next = !order_done;
      checking_next = order_done;
    end else begin
      ordering_next = division_done;
    end
  end

  always_comb begin
    step_next = step;
    kind_next = kind;
    rung_next = rung;
    if (start_take) begin
      step_next = '0;
      kind_next = 1'b0;
      rung_next = '0;
    end else if (dividing) begin
      step_next = step_finish ? 5'd0 : step + 5'd1;
      if (step_finish) begin
        kind_next = !kind;
        rung_next = rung + 3'(kind);
      end
    end
  end

  lps_order_check u_order_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (division_done),
    .top_height  (top_height),
    .top_rows    (top_rows),
    .rung_height (rung_height),
    .rung_rows   (rung_rows),
    .rung_inv    (rung_inv),
    .rung_q      (rung_q),
    .done        (order_done),
    .pass        (order_pass)
  );

  // CONTROL GATE
  // Opens on a configuration packet, a frame start and in the check cycles
  // that move the sequence. The packet and start terms come from the
  // decoder's head and go last.

  logic control_clk;
  logic control_enable;

  assign control_enable = !rst_n | dividing | order_done | checking | config_take | start_take;

  lps_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    configured <= configured_next;
    busy <= busy_next;
    ordering <= ordering_next;
    checking <= checking_next;
    step <= step_next;
    kind <= kind_next;
    rung <= rung_next;
  end

  // SERIAL DIVIDER

  logic [15:0] divisor;
  logic [16:0] upper;                            // dividend is upper * 2^16
  logic [15:0] remainder;
  logic [21:0] quotient;                         // dividend bits in, quotient bits out
  logic [16:0] trial;
  logic [15:0] difference;
  logic        quotient_bit;
  logic        divider_clk;

  assign divisor = rung_ratio[rung];
  assign upper = (kind && rung != 3'd0) ? {1'b0, rung_ratio[rung - 3'd1]} : 17'h10000;
  assign trial = {remainder, quotient[21]};
  assign quotient_bit = trial >= {1'b0, divisor};
  assign difference = 16'(trial - {1'b0, divisor});

  // SIZE PRODUCT

  logic [15:0] multiplier_bits;
  logic [11:0] product_high;                     // (top size * ratio) >> 16 when done
  logic [11:0] top_size;
  logic [12:0] product_sum;

  assign top_size = kind ? top_height : top_width;
  assign product_sum = {1'b0, product_high} + (multiplier_bits[0] ? {1'b0, top_size} : 13'd0);

  lps_clock_gate u_divider_gate (
    .clk       (clk),
    .enable    (dividing),
    .scan_en   (scan_en),
    .gated_clk (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (step_load) begin
      remainder <= {5'd0, upper[16:6]};
      quotient <= {upper[5:0], 16'd0};
      multiplier_bits <= divisor;
      product_high <= '0;
    end else begin
      remainder <= quotient_bit ? difference : trial[15:0];
      quotient <= {quotient[20:0], quotient_bit};
      multiplier_bits <= {1'b0, multiplier_bits[15:1]};
      product_high <= (step <= 5'd16) ? 12'(product_sum >> 1) : product_high;
    end
  end

  // RESULTS AND BASES

  logic [9:0]  column_sum;                       // C1 + .. + C(r-1)
  logic [11:0] rung_size;
  logic [12:0] size_error;
  logic        size_ok;
  logic        partial_ok;                       // size checks so far

  assign rung_size = kind ? rung_height[rung] : rung_width[rung];
  assign size_error = {1'b0, rung_size} - {1'b0, product_high};
  assign size_ok = ($signed(size_error) <= 13'sd16) & ($signed(size_error) >= -13'sd16);

  logic sum_clk;

  lps_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (start_take | step_finish),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (start_take) begin
      partial_ok <= 1'b1;
      column_sum <= '0;
    end else begin
      partial_ok <= partial_ok & size_ok;
      column_sum <= column_sum + (kind ? 10'(rung_cols[rung]) : 10'd0);
    end
  end

  for (genvar r = 0; r < RUNGS; r++) begin : g_result
    logic        inv_write;
    logic        q_write;
    logic        inv_clk;
    logic        q_clk;
    logic [21:0] inv;
    logic [21:0] q;
    logic [10:0] vector_start;
    logic [8:0]  tree_start;

    assign inv_write = step_finish & !kind & (rung == 3'(r));
    assign q_write = step_finish & kind & (rung == 3'(r));

    lps_clock_gate u_inv_gate (
      .clk       (clk),
      .enable    (inv_write),
      .scan_en   (scan_en),
      .gated_clk (inv_clk)
    );

    always_ff @(posedge inv_clk) begin
      inv <= quotient;
    end

    assign rung_inv[r] = inv;

    lps_clock_gate u_q_gate (
      .clk       (clk),
      .enable    (q_write),
      .scan_en   (scan_en),
      .gated_clk (q_clk)
    );

    always_ff @(posedge q_clk) begin
      q <= quotient;
      vector_start <= 11'({column_sum, 4'd0});
      tree_start <= 9'({2'b0, top_cols, 2'd0} + {column_sum, 1'b0} + {1'b0, column_sum});
    end

    assign rung_q[r] = q;
    assign vector_base[r] = vector_start;
    assign tree_base[r] = tree_start;
  end

  // LADDER CHECK
  // ratio1 is below 0x10000 by its width, so the chain starts at rung 2.

  logic ladder_ok;
  logic ratios_ok;
  logic sizes_ok;
  logic depth_maps_ok;
  logic stores_ok;

  always_comb begin
    ratios_ok = rung_ratio[RUNGS-1] >= 16'h0800;
    sizes_ok = (top_width != 12'd0) & (top_height != 12'd0);
    depth_maps_ok = 1'b1;
    for (int r = 0; r < RUNGS; r++) begin
      if (r > 0) begin
        ratios_ok = ratios_ok & (rung_ratio[r - 1] > rung_ratio[r]);
      end
      sizes_ok = sizes_ok & (rung_width[r][11:4] != 8'd0) & (rung_height[r][11:4] != 8'd0);
      depth_maps_ok = depth_maps_ok
                    & (rung_depth_map[r][1:0] <= 2'd1)
                    & (rung_depth_map[r][3:2] <= 2'd2)
                    & (rung_depth_map[r][5:4] >= 2'd1)
                    & (rung_depth_map[r][7:6] >= 2'd2);
    end
  end

  assign stores_ok = (column_sum <= 10'd96)
                   & ({2'b0, top_cols, 2'b0} + {1'b0, column_sum, 1'b0} + {2'b0, column_sum} <= 12'd512);
  assign ladder_ok = (&configured) & ratios_ok & sizes_ok & depth_maps_ok & stores_ok & partial_ok & order_pass;

  // FRAME STATE

  logic state_clk;
  logic state_enable;

  // Too late for a next-state compare, so the gate opens on early registers.
  // Outside reset these flops change only in the check cycle, on an error or
  // frame end event, or to end an accept or reject pulse.
  assign state_enable = !rst_n | checking | error_event | frame_end | frame_accept | frame_reject;

  lps_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      frame_accept <= 1'b0;
      frame_reject <= 1'b0;
      frame_active <= 1'b0;
      dec_error <= 1'b0;
    end else begin
      frame_accept <= checking & ladder_ok;
      frame_reject <= checking & !ladder_ok;
      if (checking && ladder_ok) begin
        frame_active <= 1'b1;
      end else if (frame_end) begin
        frame_active <= 1'b0;
      end
      if (error_event || (checking && !ladder_ok)) begin
        dec_error <= 1'b1;
      end else if (checking) begin
        dec_error <= 1'b0;
      end
    end
  end

  // RULES

  // A closed control gate holds only registers that keep their value. Case
  // equality, because step, kind and rung have no reset value and stay
  // unknown in a four-state run until the first frame start.
  always @(posedge clk) begin
    if (rst_n && !control_enable) begin
      assert ({configured_next, busy_next, ordering_next, checking_next, step_next, kind_next, rung_next}
              === {configured, busy, ordering, checking, step, kind, rung});
    end
  end

endmodule
