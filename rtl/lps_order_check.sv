// Dry run of the evaluation order at frame start, with the scaler's slot checks.
module lps_order_check
  import lps_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,

  input  logic [11:0]            top_height,
  input  logic [6:0]             top_rows,
  input  logic [RUNGS-1:0][11:0] rung_height,
  input  logic [RUNGS-1:0][6:0]  rung_rows,
  input  logic [RUNGS-1:0][21:0] rung_inv,
  input  logic [RUNGS-1:0][21:0] rung_q,

  output logic                   done,
  output logic                   pass
);

  localparam logic [1:0] NEED_TOP = 2'd0;
  localparam logic [1:0] FIRST_TOP = 2'd1;      // of row n + 2
  localparam logic [1:0] NEED_UP = 2'd2;
  localparam logic [1:0] FIRST_UP = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    VALUE,
    STEP,
    PICK,
    FINAL
  } state_t;

  state_t                state;
  logic                  initial_pass;           // filling the row bounds of every rung
  logic [2:0]            rung;
  logic [1:0]            kind;
  logic [3:0]            cycle;
  logic [RUNGS-1:0][6:0] issued;
  logic [6:0]            step;
  state_t                state_next;
  logic                  done_next;
  logic                  pass_next;
  logic                  initial_pass_next;
  logic [2:0]            rung_next;
  logic [1:0]            kind_next;
  logic [3:0]            cycle_next;
  logic [6:0]            step_next;

  // OPERAND

  logic [6:0]  row;
  logic [8:0]  last_block;                       // last block row of the rung
  logic [8:0]  unit_row;
  logic [9:0]  block_row;
  logic [12:0] position;
  logic [21:0] factor;
  logic [11:0] limit;

  assign row = issued[rung];
  assign last_block = 9'((rung_height[rung] - 12'd1) >> 3);

  always_comb begin
    unit_row = {row, 2'b11} < {1'b0, last_block[8:1]} ? {row, 2'b11} : {1'b0, last_block[8:1]};
    block_row = {row, 3'b111} < {1'b0, last_block} ? {row, 3'b111} : {1'b0, last_block};
    case (kind)
      NEED_TOP: position = {unit_row, 4'b1000};
      FIRST_TOP: position = 13'({row + 7'd2, 6'b001000});
      NEED_UP: position = {block_row, 3'b100};
      default: position = {row[6:0], 6'b000100};
    endcase
  end

  assign factor = kind[1] ? rung_q[rung] : rung_inv[rung];
  assign limit = (kind[1] && rung != 3'd0) ? rung_height[rung - 3'd1] : top_height;

  // SERIAL PRODUCT
  // Multiplier bits are taken from the bottom and low product bits dropped,
  // which keeps the floor exact: after 13 steps high = (position * factor) >> 13.

  logic [12:0] position_bits;
  logic [21:0] high;
  logic [22:0] high_sum;
  logic [18:0] mapped;                           // (position * factor) >> 16
  logic [5:0]  value;
  logic        product_clk;
  logic        value_load;
  logic        value_store;

  assign value_load = (state == VALUE) & (cycle == 4'd0);
  assign value_store = (state == VALUE) & (cycle == 4'd14);
  assign high_sum = {1'b0, high} + (position_bits[0] ? {1'b0, factor} : 23'd0);
  assign mapped = high[21:3];
  assign value = (mapped >= {7'd0, limit}) ? 6'((limit - 12'd1) >> 6) : 6'(mapped >> 6);

  lps_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (state == VALUE),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (value_load) begin
      position_bits <= position;
      high <= '0;
    end else begin
      position_bits <= {1'b0, position_bits[12:1]};
      high <= 22'(high_sum >> 1);
    end
  end

  // ROW BOUNDS

  logic [RUNGS-1:0][5:0] need_top;
  logic [RUNGS-1:0][5:0] first_top;
  logic [RUNGS-1:0][5:0] need_up;
  logic [RUNGS-1:0][5:0] first_up;

  for (genvar r = 0; r < RUNGS; r++) begin : g_bounds
    logic       bounds_clk;
    logic [5:0] need_top_row;
    logic [5:0] first_top_row;
    logic [5:0] need_up_row;
    logic [5:0] first_up_row;

    lps_clock_gate u_bounds_gate (
      .clk       (clk),
      .enable    (value_store & (rung == 3'(r))),
      .scan_en   (scan_en),
      .gated_clk (bounds_clk)
    );

    always_ff @(posedge bounds_clk) begin
      case (kind)
        NEED_TOP: need_top_row <= value;
        FIRST_TOP: first_top_row <= value;
        NEED_UP: need_up_row <= value;
        default: first_up_row <= value;
      endcase
    end

    assign need_top[r] = need_top_row;
    assign first_top[r] = first_top_row;
    assign need_up[r] = need_up_row;
    assign first_up[r] = first_up_row;
  end

  // READINESS

  logic [RUNGS-1:0] ready;
  logic [RUNGS-1:0] vector_room;
  logic             tree_room;
  logic [2:0]       pick;

  always_comb begin
    for (int r = 0; r < RUNGS; r++) begin
      logic upper_ok;
      logic slot_ok;
      if (r == 0) begin
        upper_ok = {1'b0, need_up[r]} <= step;
      end else begin
        upper_ok = {1'b0, need_up[r]} < issued[r - 1];
      end
      if (r == RUNGS - 1) begin
        slot_ok = 1'b1;
      end else begin
        slot_ok = (issued[r] < 7'd3)
                | (issued[r + 1] == rung_rows[r + 1])
                | ({1'b0, first_up[r + 1]} + 7'd3 > issued[r]);
      end
      ready[r] = (issued[r] != rung_rows[r]) & ({1'b0, need_top[r]} <= step) & upper_ok & slot_ok;
      vector_room[r] = (issued[r] + 7'd2 >= rung_rows[r]) | ({1'b0, first_top[r]} > step);
    end
  end

  assign tree_room = (step < 7'd4) | (issued[0] == rung_rows[0]) | ({1'b0, first_up[0]} + 7'd4 > step);

  always_comb begin
    pick = 3'd0;
    for (int r = RUNGS - 1; r >= 0; r--) begin
      if (ready[r]) begin
        pick = 3'(r);
      end
    end
  end

  // ISSUED ROWS

  logic issue;
  logic issued_clk;

  assign issue = (state == PICK) & (ready != '0);

  lps_clock_gate u_issued_gate (
    .clk       (clk),
    .enable    (start | issue),
    .scan_en   (scan_en),
    .gated_clk (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    if (issue) begin
      issued[pick] <= issued[pick] + 7'd1;
    end else begin
      issued <= '0;
    end
  end

  // SEQUENCE

  always_comb begin
    state_next = state;
    done_next = done;
    pass_next = pass;
    initial_pass_next = initial_pass;
    rung_next = rung;
    kind_next = kind;
    cycle_next = cycle;
    step_next = step;
    if (!rst_n) begin
      state_next = IDLE;
      done_next = 1'b0;
      pass_next = 1'b0;
    end else begin
      done_next = 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state_next = VALUE;
            initial_pass_next = 1'b1;
            rung_next = '0;
            kind_next = NEED_TOP;
            cycle_next = '0;
            step_next = '0;
          end
        end
        VALUE: begin
          cycle_next = value_store ? 4'd0 : cycle + 4'd1;
          if (value_store) begin
            kind_next = kind + 2'd1;
            if (kind == FIRST_UP) begin
              if (initial_pass && rung != 3'(RUNGS - 1)) begin
                rung_next = rung + 3'd1;
              end else begin
                state_next = initial_pass ? STEP : PICK;
                initial_pass_next = 1'b0;
              end
            end
          end
        end
        STEP: begin
          if (tree_room && (&vector_room)) begin
            state_next = PICK;
          end else begin
            state_next = IDLE;
            done_next = 1'b1;
            pass_next = 1'b0;
          end
        end
        PICK: begin
          if (issue) begin
            state_next = VALUE;
            rung_next = pick;
            kind_next = NEED_TOP;
          end else if (step + 7'd1 == top_rows) begin
            state_next = FINAL;
          end else begin
            state_next = STEP;
            step_next = step + 7'd1;
          end
        end
        default: begin
          state_next = IDLE;
          done_next = 1'b1;
          pass_next = issued == rung_rows;
        end
      endcase
    end
  end

  // CONTROL GATE
  // Outside IDLE one of these registers moves in every cycle. In IDLE only a
  // start loads them, and done falls in the cycle after its pulse.

  logic control_clk;
  logic control_enable;

  assign control_enable = !rst_n | done | (state != IDLE) | start;

  lps_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    state <= state_next;
    done <= done_next;
    pass <= pass_next;
    initial_pass <= initial_pass_next;
    rung <= rung_next;
    kind <= kind_next;
    cycle <= cycle_next;
  end

  // STATE GATE

  logic state_clk;
  logic state_enable;

  // step is too late for the compare. It moves only on start and in PICK,
  // and has no reset value, so no reset term is needed.
  assign state_enable = start | (state == PICK);

  lps_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    step <= step_next;
  end

  // RULES

  // A closed gate holds only registers that keep their value. Case equality,
  // because the sequence registers have no reset value and stay unknown in a
  // four-state run until the first start.
  always @(posedge clk) begin
    if (rst_n && !control_enable) begin
      assert ({state_next, done_next, pass_next, initial_pass_next, rung_next, kind_next, cycle_next}
              === {state, done, pass, initial_pass, rung, kind, cycle});
    end
    if (rst_n && !state_enable) begin
      assert (step_next === step);
    end
  end

endmodule
