// Top tree writer and lower-rung seed vector scaler.
module lps_scaler
  import lps_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   frame_accept,

  input  logic                   ctu_valid,
  output logic                   ctu_ready,
  input  logic                   ctu_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]           ctu_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [11:0]            top_width,
  input  logic [11:0]            top_height,
  input  logic [6:0]             top_cols,
  input  logic [6:0]             top_rows,
  input  logic [RUNGS-1:0][11:0] rung_width,
  input  logic [RUNGS-1:0][11:0] rung_height,
  input  logic [RUNGS-1:0][6:0]  rung_cols,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RUNGS-1:0][6:0]  rung_rows,      // rung 1 only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [RUNGS-1:0][15:0] rung_ratio,
  input  logic [RUNGS-1:0][21:0] rung_inv,
  input  logic [RUNGS-1:0][10:0] vector_base,

  input  logic [RUNGS-1:0][6:0]  rows_sent,
  input  logic [6:0]             rows_evaluated_1,
  output logic [6:0]             top_rows_scaled,

  output logic                   scaler_write_req,
  output logic [8:0]             scaler_write_addr,
  output logic [127:0]           scaler_write_data,
  input  logic                   scaler_write_grant,

  output logic                   vector_write_req,
  output logic [10:0]            vector_write_addr,
  output logic [1:0]             vector_write_mask,
  output logic [127:0]           vector_write_data,
  input  logic                   vector_write_grant
);

  typedef enum logic [2:0] {
    LOAD,
    TREE,
    RUNG,
    ROW,
    START,
    COL,
    STEP,
    DRAIN
  } state_t;

  state_t state;
  logic   advance;                               // vector pipeline moves this cycle
  logic   control_clk;
  logic   control_enable;

  assign advance = !(vector_write_req & !vector_write_grant);

  // CTU BUFFER

  logic [3:0]        beat;                       // beats of the current CTU taken
  logic [3:0]        beat_next;
  logic              take;
  logic              ctu_complete;
  logic [20:0]       split;
  logic              split_clk;
  logic [15:0][37:0] records;

  assign ctu_ready = state == LOAD;
  assign take = ctu_valid & ctu_ready;
  assign ctu_complete = take & !ctu_first & (beat == 4'd8);

  always_comb begin
    beat_next = beat;
    if (!rst_n || clear) begin
      beat_next = '0;
    end else if (take) begin
      beat_next = ctu_first ? 4'd1 : beat + 4'd1;
    end
  end

  lps_clock_gate u_split_gate (
    .clk       (clk),
    .enable    (take & ctu_first),
    .scan_en   (scan_en),
    .gated_clk (split_clk)
  );

  always_ff @(posedge split_clk) begin
    split <= ctu_data[84:64];
  end

  for (genvar k = 1; k <= 8; k++) begin : g_beat
    logic        beat_clk;
    logic [37:0] even_record;
    logic [37:0] odd_record;

    lps_clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (take & !ctu_first & (beat == 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      even_record <= ctu_data[37:0];
      odd_record <= ctu_data[101:64];
    end

    assign records[2*k-2] = even_record;
    assign records[2*k-1] = odd_record;
  end

  // TOP TREE

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      int quadrant;
      int sub;
      quadrant = 2 * (b / 32) + ((b % 8) / 4);
      sub = 2 * ((b / 16) % 2) + ((b % 8) / 2) % 2;
      if (!split[0]) begin
        scaler_write_data[2*b +: 2] = 2'd0;
      end else if (!split[1 + quadrant]) begin
        scaler_write_data[2*b +: 2] = 2'd1;
      end else if (!split[5 + 4 * quadrant + sub]) begin
        scaler_write_data[2*b +: 2] = 2'd2;
      end else begin
        scaler_write_data[2*b +: 2] = 2'd3;
      end
    end
  end

  // TOP POSITION

  logic [5:0] ctu_x;
  logic [5:0] ctu_x_next;
  logic [5:0] ctu_y;
  logic [5:0] ctu_y_next;
  logic [6:0] top_rows_scaled_next;
  logic       last_col;
  logic       last_row;
  logic       ctu_done;
  logic [8:0] tree_row_base;                     // C0 * (ctu_y mod 4)
  logic       tree_base_clk;

  assign last_col = {1'b0, ctu_x} == top_cols - 7'd1;
  assign last_row = {1'b0, ctu_y} == top_rows - 7'd1;

  always_comb begin
    ctu_x_next = ctu_x;
    ctu_y_next = ctu_y;
    top_rows_scaled_next = top_rows_scaled;
    if (!rst_n || frame_accept) begin
      ctu_x_next = '0;
      ctu_y_next = '0;
      top_rows_scaled_next = '0;
    end else if (ctu_done) begin
      ctu_x_next = last_col ? 6'd0 : ctu_x + 6'd1;
      ctu_y_next = last_col ? ctu_y + 6'd1 : ctu_y;
      top_rows_scaled_next = top_rows_scaled + 7'(last_col);
    end
  end

  lps_clock_gate u_tree_base_gate (
    .clk       (clk),
    .enable    (frame_accept | (ctu_done & last_col)),
    .scan_en   (scan_en),
    .gated_clk (tree_base_clk)
  );

  always_ff @(posedge tree_base_clk) begin
    if (frame_accept || ctu_y[1:0] == 2'd3) begin
      tree_row_base <= '0;
    end else begin
      tree_row_base <= tree_row_base + {2'b0, top_cols};
    end
  end

  // TOP RING SLOT
  // Top row t may overwrite row t - 4 once the next rung-1 row still to be
  // evaluated starts below it: first_up(1, n) > t - 4, with q1 equal to inv1.

  logic [6:0]  evaluated_count;
  logic [6:0]  evaluated_count_next;
  logic [15:0] first_up_low;                     // (64 n + 4) * q1, split at bit 16
  logic [12:0] first_up_high;
  logic        first_up_carry;
  logic        first_up_pending;                 // upper half one step behind
  logic        first_up_pending_next;
  logic        evaluated_behind;
  logic        first_up_clk;
  logic        first_up_high_clk;
  logic        tree_slot_free;

  assign evaluated_behind = evaluated_count < rows_evaluated_1;

  always_comb begin
    evaluated_count_next = evaluated_count;
    if (!rst_n || frame_accept) begin
      evaluated_count_next = '0;
    end else if (evaluated_behind) begin
      evaluated_count_next = evaluated_count + 7'd1;
    end
  end

  lps_clock_gate u_first_up_gate (
    .clk       (clk),
    .enable    (frame_accept | evaluated_behind),
    .scan_en   (scan_en),
    .gated_clk (first_up_clk)
  );

  always_comb begin
    first_up_pending_next = first_up_pending;
    if (!rst_n || frame_accept) begin
      first_up_pending_next = 1'b0;
    end else begin
      first_up_pending_next = evaluated_behind;
    end
  end

  // The accumulate is split at bit 16 with a registered carry, and the upper
  // half adds it a cycle later. The slot test waits for the upper half.
  always_ff @(posedge first_up_clk) begin
    if (frame_accept) begin
      first_up_low <= {rung_inv[0][13:0], 2'b0};
    end else begin
      {first_up_carry, first_up_low} <= {1'b0, first_up_low} + {1'b0, rung_inv[0][9:0], 6'b0};
    end
  end

  lps_clock_gate u_first_up_high_gate (
    .clk       (clk),
    .enable    (frame_accept | first_up_pending),
    .scan_en   (scan_en),
    .gated_clk (first_up_high_clk)
  );

  always_ff @(posedge first_up_high_clk) begin
    if (frame_accept) begin
      first_up_high <= {5'd0, rung_inv[0][21:14]};
    end else begin
      first_up_high <= first_up_high + {1'b0, rung_inv[0][21:10]} + {12'd0, first_up_carry};
    end
  end

  assign tree_slot_free = (ctu_y < 6'd4)
                        | (rows_evaluated_1 >= rung_rows[0])
                        | (!evaluated_behind & !first_up_pending & ({1'b0, first_up_high[12:6]} + 8'd4 > {2'b0, ctu_y}));

  // TOP TREE WRITE

  logic tree_addr_clk;
  logic scaler_write_req_next;

  always_comb begin
    scaler_write_req_next = scaler_write_req;
    if (!rst_n || clear) begin
      scaler_write_req_next = 1'b0;
    end else if (scaler_write_req) begin
      scaler_write_req_next = !scaler_write_grant;
    end else begin
      scaler_write_req_next = (state == TREE) & tree_slot_free;
    end
  end

  lps_clock_gate u_tree_addr_gate (
    .clk       (clk),
    .enable    (ctu_complete),
    .scan_en   (scan_en),
    .gated_clk (tree_addr_clk)
  );

  always_ff @(posedge tree_addr_clk) begin
    scaler_write_addr <= tree_row_base + {3'b0, ctu_x};
  end

  // RUNG SELECT

  logic [2:0]  rung;
  logic [11:0] rung_width_now;
  logic [11:0] rung_height_now;
  logic [28:0] unit_step;                        // 16 * inv in Q16.16
  logic [6:0]  rung_cols_now;
  logic [10:0] vector_base_now;
  logic [6:0]  rows_sent_now;

  assign rung_cols_now = rung_cols[rung];
  assign vector_base_now = vector_base[rung];
  assign rows_sent_now = rows_sent[rung];

  // WALK STATE

  logic [8:0]  unit_y;
  logic [28:0] position_y;                       // (16 unit_y + 8) * inv
  logic        position_y_carry;
  logic [8:0]  unit_x;
  logic [12:0] position_x;                       // integer part only
  logic [28:0] position_x_next;
  logic [15:0] position_x_ahead;                 // fraction one unit beyond position_x_next
  logic        position_x_carry;
  logic        first_in_row;
  logic [8:0]  col_end;                          // first unit column of the next top CTU
  logic [28:0] col_end_position;
  logic [10:0] row_address;
  logic [1:0]  source_row;

  logic [RUNGS-1:0][8:0]  row_start;
  logic [RUNGS-1:0][28:0] row_start_position;
  logic [RUNGS-1:0][8:0]  col_start;
  logic [RUNGS-1:0][28:0] col_start_position;

  logic        row_member;
  logic [6:0]  vector_row;
  logic        vector_slot_free;
  logic        row_enter;
  logic [8:0]  col_first;
  logic [28:0] col_first_position;
  logic [8:0]  row_first;                        // col_first held for the rung
  logic [28:0] row_first_position;
  logic        col_member;
  logic [8:0]  unit_x_next;
  logic        next_in_picture;
  logic        next_member;
  logic        emit;
  logic        row_end;
  logic        rung_end;
  logic        walk_step;
  logic [1:0]  source_col;

  assign row_member = ({unit_y, 4'b0} < {1'b0, rung_height_now})
                    & (last_row | (position_y[28:22] <= {1'b0, ctu_y}));
  assign vector_row = unit_y[8:2];
  assign vector_slot_free = (vector_row <= 7'd1) | (rows_sent_now >= vector_row - 7'd1);
  assign row_enter = (state == ROW) & row_member & vector_slot_free;
  assign rung_end = (state == ROW) & !row_member;

  assign col_first = (ctu_x == 6'd0) ? 9'd0 : col_start[rung];
  assign col_first_position = (ctu_x == 6'd0) ? 29'({rung_inv[rung], 3'b0}) : col_start_position[rung];

  assign col_member = ({unit_x, 4'b0} < {1'b0, rung_width_now})
                    & (last_col | (position_x[12:6] <= {1'b0, ctu_x}));
  assign unit_x_next = unit_x + 9'd1;
  assign next_in_picture = {unit_x_next, 4'b0} < {1'b0, rung_width_now};
  assign next_member = next_in_picture & (last_col | (position_x_next[28:22] <= {1'b0, ctu_x}));
  assign emit = (state == COL) & col_member & advance;
  assign row_end = (state == COL) & (!col_member | (advance & !next_member));

  // A centre mapped past the picture edge takes the last top unit column or row.
  assign source_col = (position_x >= {1'b0, top_width}) ? 2'((top_width - 12'd1) >> 4)
                                                        : position_x[5:4];

  // STATE CLOCK GATE

  logic state_clk;
  logic state_enable;

  // state and rung leave no setup slack for the control gate's compare, so
  // their gate opens on early terms instead. They rest in LOAD, which is
  // left only on ctu_complete, and that needs beat at 8.
  assign state_enable = !rst_n | clear | (state != LOAD) | (beat == 4'd8);

  lps_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n || clear) begin
      state <= LOAD;
      rung <= '0;
    end else begin
      case (state)
        LOAD: begin
          if (ctu_complete) begin
            state <= TREE;
          end
        end
        TREE: begin
          if (scaler_write_req && scaler_write_grant) begin
            state <= RUNG;
            rung <= '0;
          end
        end
        RUNG: begin
          state <= ROW;
        end
        ROW: begin
          if (row_enter) begin
            state <= START;
          end else if (rung_end) begin
            state <= (rung == 3'(RUNGS - 1)) ? DRAIN : RUNG;
            rung <= rung + 3'd1;
          end
        end
        START: begin
          state <= COL;
        end
        COL: begin
          if (row_end) begin
            state <= STEP;
          end
        end
        STEP: begin
          state <= ROW;
        end
        default: begin
          if (ctu_done) begin
            state <= LOAD;
          end
        end
      endcase
    end
  end

  logic row_clk;
  logic col_clk;
  logic address_clk;

  lps_clock_gate u_row_gate (
    .clk       (clk),
    .enable    ((state == RUNG) | row_end | (state == STEP)),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  // The row step is split at bit 16. The lower half and its carry are taken
  // at the row end, and the upper half in STEP, before ROW compares it.
  always_ff @(posedge row_clk) begin
    if (state == RUNG) begin
      unit_y <= row_start[rung];
      position_y <= row_start_position[rung];
    end else if (state == STEP) begin
      position_y[28:16] <= position_y[28:16] + unit_step[28:16] + {12'd0, position_y_carry};
    end else begin
      unit_y <= unit_y + 9'd1;
      {position_y_carry, position_y[15:0]} <= {1'b0, position_y[15:0]} + {1'b0, unit_step[15:0]};
    end
  end

  assign walk_step = (state == START) | (emit & next_member);

  lps_clock_gate u_col_gate (
    .clk       (clk),
    .enable    (row_enter | walk_step),
    .scan_en   (scan_en),
    .gated_clk (col_clk)
  );

  // The column adder is split at bit 16, with its lower half a unit ahead of
  // the upper half, so every step is a 16-bit add. ROW loads the walk one
  // unit before the row start, and START steps it onto the first unit.
  always_ff @(posedge col_clk) begin
    if (state == ROW) begin
      unit_x <= row_first;
      position_x_next <= row_first_position;
      {position_x_carry, position_x_ahead} <= {1'b0, row_first_position[15:0]} + {1'b0, unit_step[15:0]};
      first_in_row <= 1'b1;
    end else begin
      position_x <= position_x_next[28:16];
      position_x_next[28:16] <= position_x_next[28:16] + unit_step[28:16] + {12'd0, position_x_carry};
      position_x_next[15:0] <= position_x_ahead;
      {position_x_carry, position_x_ahead} <= {1'b0, position_x_ahead} + {1'b0, unit_step[15:0]};
      if (state == COL) begin
        unit_x <= unit_x_next;
        first_in_row <= 1'b0;
      end
    end
  end

  // The rung's sizes, step and first column are registered on entry so that the
  // walk adders start from flops rather than from the rung select.
  logic rung_entry_clk;

  lps_clock_gate u_rung_entry_gate (
    .clk       (clk),
    .enable    (state == RUNG),
    .scan_en   (scan_en),
    .gated_clk (rung_entry_clk)
  );

  always_ff @(posedge rung_entry_clk) begin
    unit_step <= 29'({rung_inv[rung], 4'b0});
    rung_width_now <= rung_width[rung];
    rung_height_now <= rung_height[rung];
    row_first <= col_first;
    row_first_position <= col_first_position;
  end

  // Every unit row of a rung in this top CTU spans the same unit columns, so
  // the start of the next top CTU is kept aside until the rung is done.
  logic col_end_clk;

  lps_clock_gate u_col_end_gate (
    .clk       (clk),
    .enable    ((state == RUNG) | (emit & !next_member)),
    .scan_en   (scan_en),
    .gated_clk (col_end_clk)
  );

  always_ff @(posedge col_end_clk) begin
    if (state == RUNG) begin
      col_end <= col_first;
      col_end_position <= col_first_position;
    end else begin
      col_end <= unit_x_next;
      col_end_position <= position_x_next;
    end
  end

  lps_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (row_enter),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    row_address <= vector_base_now + (unit_y[2] ? {1'b0, rung_cols_now, 3'b0} : 11'd0) + {8'd0, unit_y[1:0], 1'b0};
    source_row <= (position_y[28:16] >= {1'b0, top_height}) ? 2'((top_height - 12'd1) >> 4)
                                                             : position_y[21:20];
  end

  for (genvar r = 0; r < RUNGS; r++) begin : g_rung
    logic        row_store;
    logic        col_store;
    logic        row_store_clk;
    logic        col_store_clk;
    logic [8:0]  row_unit;
    logic [28:0] row_position;
    logic [8:0]  col_unit;
    logic [28:0] col_position;

    assign row_store = frame_accept | (rung_end & last_col & (rung == 3'(r)));
    assign col_store = rung_end & (rung == 3'(r));

    lps_clock_gate u_row_store_gate (
      .clk       (clk),
      .enable    (row_store),
      .scan_en   (scan_en),
      .gated_clk (row_store_clk)
    );

    always_ff @(posedge row_store_clk) begin
      if (frame_accept) begin
        row_unit <= '0;
        row_position <= 29'({rung_inv[r], 3'b0});
      end else begin
        row_unit <= unit_y;
        row_position <= position_y;
      end
    end

    lps_clock_gate u_col_store_gate (
      .clk       (clk),
      .enable    (col_store),
      .scan_en   (scan_en),
      .gated_clk (col_store_clk)
    );

    always_ff @(posedge col_store_clk) begin
      col_unit <= col_end;
      col_position <= col_end_position;
    end

    assign row_start[r] = row_unit;
    assign row_start_position[r] = row_position;
    assign col_start[r] = col_unit;
    assign col_start_position[r] = col_position;
  end

  // WALK TOKEN
  // Each unit carries where its result goes. Both units of a word from this
  // top CTU make a whole-word write, and so does a unit whose partner lies
  // outside the picture (that half is written as zero).

  logic        token_valid;
  logic        token_valid_next;
  logic        token_clk;
  logic [2:0]  token_rung;
  logic [3:0]  token_source;
  logic [10:0] token_row_address;
  logic [7:0]  token_column;                     // unit_x[8:1]
  logic        token_half;
  logic        token_end;
  logic [1:0]  token_mask;

  always_comb begin
    token_valid_next = token_valid;
    if (!rst_n || clear) begin
      token_valid_next = 1'b0;
    end else if (advance) begin
      token_valid_next = emit;
    end
  end

  lps_clock_gate u_token_gate (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_rung <= rung;
    token_source <= {source_row, source_col};
    token_row_address <= row_address;
    token_column <= unit_x[8:1];
    token_half <= unit_x[0];
    token_end <= unit_x[0] | !next_member;
    if (unit_x[0]) begin
      token_mask <= first_in_row ? 2'b10 : 2'b11;
    end else begin
      token_mask <= next_in_picture ? 2'b01 : 2'b11;
    end
  end

  // SOURCE RECORD

  logic        select_valid;
  logic        select_valid_next;
  logic        select_clk;
  logic [37:0] select_record;
  logic [2:0]  select_rung;
  logic [10:0] select_address;
  logic        select_half;
  logic        select_end;
  logic [1:0]  select_mask;

  always_comb begin
    select_valid_next = select_valid;
    if (!rst_n || clear) begin
      select_valid_next = 1'b0;
    end else if (advance) begin
      select_valid_next = token_valid;
    end
  end

  lps_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (token_valid & advance),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_record <= records[token_source];
    select_rung <= token_rung;
    select_address <= token_row_address + {token_column[7:1], 2'b0, token_column[0]};
    select_half <= token_half;
    select_end <= token_end;
    select_mask <= token_mask;
  end

  // OPERANDS

  logic        operand_valid;
  logic        operand_valid_next;
  logic        operand_clk;
  logic [15:0] magnitude_x;
  logic [15:0] magnitude_y;
  logic        negative_x;
  logic        negative_y;
  logic [15:0] operand_ratio;
  logic [5:0]  operand_tail;                     // mode and ref_idx
  logic [10:0] operand_address;
  logic        operand_half;
  logic        operand_end;
  logic [1:0]  operand_mask;

  always_comb begin
    operand_valid_next = operand_valid;
    if (!rst_n || clear) begin
      operand_valid_next = 1'b0;
    end else if (advance) begin
      operand_valid_next = select_valid;
    end
  end

  lps_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (select_valid & advance),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    magnitude_x <= select_record[15] ? 16'(-select_record[15:0]) : select_record[15:0];
    magnitude_y <= select_record[31] ? 16'(-select_record[31:16]) : select_record[31:16];
    negative_x <= select_record[15];
    negative_y <= select_record[31];
    operand_ratio <= rung_ratio[select_rung];
    operand_tail <= select_record[37:32];
    operand_address <= select_address;
    operand_half <= select_half;
    operand_end <= select_end;
    operand_mask <= select_mask;
  end

  // PARTIAL PRODUCTS
  // Each magnitude is multiplied by the ratio in four 8x8 quarters. Only the
  // upper byte of the low quarter can carry into the rounded result.

  logic        product_valid;
  logic        product_valid_next;
  logic        product_clk;
  logic [7:0]  product_x_low;
  logic [15:0] product_x_cross_low;
  logic [15:0] product_x_cross_high;
  logic [15:0] product_x_high;
  logic [7:0]  product_y_low;
  logic [15:0] product_y_cross_low;
  logic [15:0] product_y_cross_high;
  logic [15:0] product_y_high;
  logic        product_negative_x;
  logic        product_negative_y;
  logic [5:0]  product_tail;
  logic [10:0] product_address;
  logic        product_half;
  logic        product_end;
  logic [1:0]  product_mask;

  always_comb begin
    product_valid_next = product_valid;
    if (!rst_n || clear) begin
      product_valid_next = 1'b0;
    end else if (advance) begin
      product_valid_next = operand_valid;
    end
  end

  lps_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (operand_valid & advance),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_x_low <= 8'(({8'd0, magnitude_x[7:0]} * {8'd0, operand_ratio[7:0]}) >> 8);
    product_x_cross_low <= magnitude_x[15:8] * operand_ratio[7:0];
    product_x_cross_high <= magnitude_x[7:0] * operand_ratio[15:8];
    product_x_high <= magnitude_x[15:8] * operand_ratio[15:8];
    product_y_low <= 8'(({8'd0, magnitude_y[7:0]} * {8'd0, operand_ratio[7:0]}) >> 8);
    product_y_cross_low <= magnitude_y[15:8] * operand_ratio[7:0];
    product_y_cross_high <= magnitude_y[7:0] * operand_ratio[15:8];
    product_y_high <= magnitude_y[15:8] * operand_ratio[15:8];
    product_negative_x <= negative_x;
    product_negative_y <= negative_y;
    product_tail <= operand_tail;
    product_address <= operand_address;
    product_half <= operand_half;
    product_end <= operand_end;
    product_mask <= operand_mask;
  end

  // ROUNDING CARRY
  // The lower half of m * ratio + 0x8000 leaves only its carry (0 to 3) into
  // bit 16, so it is registered with the byte sum of the cross quarters.

  logic        middle_valid;
  logic        middle_valid_next;
  logic        middle_clk;
  logic [1:0]  middle_carry_x;
  logic [1:0]  middle_carry_y;
  logic [8:0]  middle_cross_x;
  logic [8:0]  middle_cross_y;
  logic [15:0] middle_high_x;
  logic [15:0] middle_high_y;
  logic        middle_negative_x;
  logic        middle_negative_y;
  logic [5:0]  middle_tail;
  logic [10:0] middle_address;
  logic        middle_half;
  logic        middle_end;
  logic [1:0]  middle_mask;

  always_comb begin
    middle_valid_next = middle_valid;
    if (!rst_n || clear) begin
      middle_valid_next = 1'b0;
    end else if (advance) begin
      middle_valid_next = product_valid;
    end
  end

  lps_clock_gate u_middle_gate (
    .clk       (clk),
    .enable    (product_valid & advance),
    .scan_en   (scan_en),
    .gated_clk (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_carry_x <= 2'(({2'd0, product_x_low} + {2'd0, product_x_cross_low[7:0]} + {2'd0, product_x_cross_high[7:0]} + 10'h80) >> 8);
    middle_carry_y <= 2'(({2'd0, product_y_low} + {2'd0, product_y_cross_low[7:0]} + {2'd0, product_y_cross_high[7:0]} + 10'h80) >> 8);
    middle_cross_x <= {1'b0, product_x_cross_low[15:8]} + {1'b0, product_x_cross_high[15:8]};
    middle_cross_y <= {1'b0, product_y_cross_low[15:8]} + {1'b0, product_y_cross_high[15:8]};
    middle_high_x <= product_x_high;
    middle_high_y <= product_y_high;
    middle_negative_x <= product_negative_x;
    middle_negative_y <= product_negative_y;
    middle_tail <= product_tail;
    middle_address <= product_address;
    middle_half <= product_half;
    middle_end <= product_end;
    middle_mask <= product_mask;
  end

  // ROUNDED MAGNITUDES
  // The magnitude is at most 32768 and the ratio below 1.0, so m never
  // exceeds 32767 for a positive vector or 32768 for a negative one, and
  // the saturation of the result is never needed.

  logic        rounded_valid;
  logic        rounded_valid_next;
  logic        rounded_clk;
  logic [15:0] rounded_x;
  logic [15:0] rounded_y;
  logic        rounded_negative_x;
  logic        rounded_negative_y;
  logic [5:0]  rounded_tail;
  logic [10:0] rounded_address;
  logic        rounded_half;
  logic        rounded_end;
  logic [1:0]  rounded_mask;

  always_comb begin
    rounded_valid_next = rounded_valid;
    if (!rst_n || clear) begin
      rounded_valid_next = 1'b0;
    end else if (advance) begin
      rounded_valid_next = middle_valid;
    end
  end

  lps_clock_gate u_rounded_gate (
    .clk       (clk),
    .enable    (middle_valid & advance),
    .scan_en   (scan_en),
    .gated_clk (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded_x <= middle_high_x + {7'd0, middle_cross_x} + {14'd0, middle_carry_x};
    rounded_y <= middle_high_y + {7'd0, middle_cross_y} + {14'd0, middle_carry_y};
    rounded_negative_x <= middle_negative_x;
    rounded_negative_y <= middle_negative_y;
    rounded_tail <= middle_tail;
    rounded_address <= middle_address;
    rounded_half <= middle_half;
    rounded_end <= middle_end;
    rounded_mask <= middle_mask;
  end

  // WORD ASSEMBLY

  logic [63:0] scaled_record;
  logic [63:0] word_low;
  logic [63:0] word_high;
  logic        word_low_clk;
  logic        word_high_clk;
  logic        word_tag_clk;
  logic        vector_write_req_next;

  assign scaled_record = {26'd0,
                          rounded_tail,
                          rounded_negative_y ? 16'(-rounded_y) : rounded_y,
                          rounded_negative_x ? 16'(-rounded_x) : rounded_x};

  always_comb begin
    vector_write_req_next = vector_write_req;
    if (!rst_n || clear) begin
      vector_write_req_next = 1'b0;
    end else if (advance) begin
      vector_write_req_next = rounded_valid & rounded_end;
    end
  end

  lps_clock_gate u_word_low_gate (
    .clk       (clk),
    .enable    (rounded_valid & advance & !rounded_half),
    .scan_en   (scan_en),
    .gated_clk (word_low_clk)
  );

  always_ff @(posedge word_low_clk) begin
    word_low <= scaled_record;
  end

  lps_clock_gate u_word_high_gate (
    .clk       (clk),
    .enable    (rounded_valid & advance),
    .scan_en   (scan_en),
    .gated_clk (word_high_clk)
  );

  always_ff @(posedge word_high_clk) begin
    word_high <= rounded_half ? scaled_record : 64'd0;
  end

  assign vector_write_data = {word_high, word_low};

  lps_clock_gate u_word_tag_gate (
    .clk       (clk),
    .enable    (rounded_valid & advance & rounded_end),
    .scan_en   (scan_en),
    .gated_clk (word_tag_clk)
  );

  always_ff @(posedge word_tag_clk) begin
    vector_write_addr <= rounded_address;
    vector_write_mask <= rounded_mask;
  end

  // CONTROL CLOCK GATES

  // The walk pipeline's valid bits stay high through a rung, so they and
  // the top tree request have a gate of their own below. Here the beat
  // count loads on take, the top position on frame_accept and ctu_done, the
  // ring count on evaluated_behind, and its pending bit while either is set.
  assign control_enable = !rst_n | clear | ctu_done | first_up_pending | evaluated_behind
                        | frame_accept | take;

  lps_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    beat <= beat_next;
    ctu_x <= ctu_x_next;
    ctu_y <= ctu_y_next;
    top_rows_scaled <= top_rows_scaled_next;
    evaluated_count <= evaluated_count_next;
    first_up_pending <= first_up_pending_next;
  end

  // scaler_write_req is set only in TREE and falls as TREE is left, so it
  // loads in TREE while it is set or the ring slot is free. The slot term
  // keeps the gate closed while TREE waits for the evaluator. A valid bit
  // moves only when the pipeline advances and it or the stage above it is set.
  logic walk_clk;
  logic walk_enable;

  assign walk_enable = !rst_n | clear | ((state == TREE) & (scaler_write_req | tree_slot_free))
                     | (advance & ((state == COL) | token_valid | select_valid | operand_valid
                                   | product_valid | middle_valid | rounded_valid | vector_write_req));

  lps_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (walk_enable),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    scaler_write_req <= scaler_write_req_next;
    token_valid <= token_valid_next;
    select_valid <= select_valid_next;
    operand_valid <= operand_valid_next;
    product_valid <= product_valid_next;
    middle_valid <= middle_valid_next;
    rounded_valid <= rounded_valid_next;
    vector_write_req <= vector_write_req_next;
  end

  // CTU COMPLETION

  assign ctu_done = (state == DRAIN)
                  & !token_valid
                  & !select_valid
                  & !operand_valid
                  & !product_valid
                  & !middle_valid
                  & !rounded_valid
                  & !vector_write_req;

  // RULES

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(state == COL && !col_member && !first_in_row));
      if (ctu_done && last_col) begin
        assert (top_rows_scaled < top_rows);
      end
    end
  end

  // Closed gates
  always @(posedge clk) begin
    if (rst_n && !control_enable) begin
      assert ({beat_next, ctu_x_next, ctu_y_next, top_rows_scaled_next,
               evaluated_count_next, first_up_pending_next}
              == {beat, ctu_x, ctu_y, top_rows_scaled,
                  evaluated_count, first_up_pending});
    end
    if (rst_n && !walk_enable) begin
      assert ({scaler_write_req_next, token_valid_next, select_valid_next, operand_valid_next,
               product_valid_next, middle_valid_next, rounded_valid_next, vector_write_req_next}
              == {scaler_write_req, token_valid, select_valid, operand_valid,
                  product_valid, middle_valid, rounded_valid, vector_write_req});
    end
  end

endmodule
