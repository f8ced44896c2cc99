// Evaluation order of the lower-rung rows, worked out one row at a time.
module lps_order
  import lps_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   frame_accept,

  // frame constants
  input  logic [11:0]            top_height,
  input  logic [6:0]             top_rows,
  input  logic [RUNGS-1:0][11:0] rung_height,
  input  logic [RUNGS-1:0][6:0]  rung_rows,
  input  logic [RUNGS-1:0][21:0] rung_inv,
  input  logic [RUNGS-1:0][21:0] rung_q,
  input  logic [6:0]             top_rows_scaled,

  // shared multiplier
  output logic                   mul_req,
  input  logic                   mul_grant,
  output logic [11:0]            mul_operand,
  output logic [21:0]            mul_factor,
  output logic [4:0]             mul_tag,
  input  logic                   mul_result_valid,
  input  logic [4:0]             mul_result_tag,
  input  logic [17:0]            mul_result,

  // issued rows
  output logic                   row_valid,
  input  logic                   row_take,
  output logic [2:0]             row_rung,          // rung index, r - 1
  output logic [5:0]             row_index,
  output logic [5:0]             row_need_up,
  output logic                   row_last
);

  localparam logic [1:0] KIND_TOP = 2'd0;
  localparam logic [1:0] KIND_UP = 2'd1;
  localparam logic [1:0] KIND_FIRST = 2'd2;

  typedef enum logic [2:0] {
    ORDER_IDLE,
    ORDER_OPERAND,
    ORDER_REQUEST,
    ORDER_RESULTS,
    ORDER_READY,
    ORDER_PICK
  } order_state_t;

  order_state_t          state;
  order_state_t          state_next;
  logic [RUNGS-1:0][6:0] issued;                   // rows issued per rung
  logic [5:0]            step;
  logic [5:0]            step_next;
  logic [2:0]            op_rung;
  logic [2:0]            op_rung_next;
  logic [2:0]            op_last_rung;
  logic [2:0]            op_last_rung_next;
  logic [1:0]            op_kind;
  logic [1:0]            op_kind_next;
  logic [2:0]            outstanding;
  logic [2:0]            outstanding_next;
  logic [RUNGS-1:0]      ready;
  logic [RUNGS-1:0]      ready_q;
  logic [RUNGS-1:0]      done_q;
  logic [RUNGS-1:0]      final_row_q;
  logic [2:0]            pick;
  logic                  issue;
  logic                  op_sent;
  logic                  op_final;
  logic                  step_open;

  // ROW BOUNDS PER RUNG

  logic [RUNGS-1:0][5:0] need_top;
  logic [RUNGS-1:0][5:0] need_up;
  logic [RUNGS-1:0][5:0] first_up;

  // MULTIPLIER OPERANDS

  logic [8:0]  height_blocks;
  logic [11:0] upper_height;
  logic [5:0]  op_row;
  logic [11:0] unit_centre;
  logic [11:0] block_centre;
  logic [11:0] operand_next;
  logic [21:0] factor_next;
  logic        operand_clk;

  assign height_blocks = 9'((rung_height[op_rung] - 12'd1) >> 3);
  assign op_row = issued[op_rung][5:0];
  assign unit_centre = {height_blocks[8:1], 4'b1000};
  assign block_centre = {height_blocks, 3'b100};

  always_comb begin
    case (op_kind)
      KIND_TOP: operand_next = {op_row, 6'b111000} < unit_centre ? {op_row, 6'b111000} : unit_centre;
      KIND_UP: operand_next = {op_row, 6'b111100} < block_centre ? {op_row, 6'b111100} : block_centre;
      default: operand_next = {op_row, 6'b000100};
    endcase
  end

  assign factor_next = op_kind == KIND_TOP ? rung_inv[op_rung] : rung_q[op_rung];

  lps_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (state == ORDER_OPERAND),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    mul_operand <= operand_next;
    mul_factor <= factor_next;
    mul_tag <= {op_rung, op_kind};
  end

  assign mul_req = state == ORDER_REQUEST;
  assign op_sent = mul_req & mul_grant;
  assign op_final = op_kind == KIND_FIRST && op_rung == op_last_rung;

  // RESULTS

  // A result is clamped to the last pixel row of its target picture and
  // kept as a CTU row.
  logic [2:0]  result_rung;
  logic [1:0]  result_kind;
  logic [11:0] result_limit;
  logic [5:0]  result_row;

  assign result_rung = mul_result_tag[4:2];
  assign result_kind = mul_result_tag[1:0];
  assign upper_height = result_rung == 3'd0 ? top_height : rung_height[result_rung - 3'd1];
  assign result_limit = result_kind == KIND_TOP ? top_height : upper_height;
  assign result_row = mul_result >= 18'(result_limit) ? 6'((result_limit - 12'd1) >> 6) : mul_result[11:6];

  for (genvar r = 0; r < RUNGS; r++) begin : g_bounds
    logic       bounds_clk;
    logic [5:0] top_row;
    logic [5:0] up_row;
    logic [5:0] first_row;

    lps_clock_gate u_bounds_gate (
      .clk       (clk),
      .enable    (mul_result_valid && result_rung == 3'(r)),
      .scan_en   (scan_en),
      .gated_clk (bounds_clk)
    );

    always_ff @(posedge bounds_clk) begin
      case (result_kind)
        KIND_TOP: top_row <= result_row;
        KIND_UP: up_row <= result_row;
        default: first_row <= result_row;
      endcase
    end

    assign need_top[r] = top_row;
    assign need_up[r] = up_row;
    assign first_up[r] = first_row;
  end

  always_comb begin
    outstanding_next = outstanding;
    if (!rst_n || clear) begin
      outstanding_next = '0;
    end else begin
      outstanding_next = outstanding + 3'(op_sent) - 3'(mul_result_valid);
    end
  end

  // READINESS

  // Rung r's next row needs its top rows scaled, the rows of the rung above
  // that it samples issued, and its tree slot free of rows still to be issued
  // in the rung below.
  always_comb begin
    for (int r = 0; r < RUNGS; r++) begin
      logic upper_ok;
      logic slot_ok;
      if (r == 0) begin
        upper_ok = need_up[r] <= step;
      end else begin
        upper_ok = 7'(need_up[r]) < issued[r - 1];
      end
      if (r == RUNGS - 1) begin
        slot_ok = 1'b1;
      end else begin
        slot_ok = issued[r] < 7'd3 || issued[r + 1] == rung_rows[r + 1]
                  || 7'(first_up[r + 1]) + 7'd3 > issued[r];
      end
      ready[r] = issued[r] != rung_rows[r] && need_top[r] <= step && upper_ok && slot_ok;
    end
  end

  always_comb begin
    pick = 3'd0;
    for (int r = RUNGS - 1; r >= 0; r--) begin
      if (ready_q[r]) begin
        pick = 3'(r);
      end
    end
  end

  assign step_open = top_rows_scaled > 7'(step);
  assign issue = state == ORDER_PICK && ready_q != '0 && !row_valid;

  logic ready_clk;

  lps_clock_gate u_ready_gate (
    .clk       (clk),
    .enable    (state == ORDER_READY),
    .scan_en   (scan_en),
    .gated_clk (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    ready_q <= ready;
    for (int r = 0; r < RUNGS; r++) begin
      done_q[r] <= issued[r] == rung_rows[r];
      final_row_q[r] <= issued[r] + 7'd1 == rung_rows[r];
    end
  end

  // ROWS ISSUED

  logic issued_clk;
  logic order_start;

  assign order_start = state == ORDER_IDLE && frame_accept;

  lps_clock_gate u_issued_gate (
    .clk       (clk),
    .enable    (!rst_n || clear || order_start || issue),
    .scan_en   (scan_en),
    .gated_clk (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    if (!rst_n || clear || order_start) begin
      issued <= '0;
    end else begin
      issued[pick] <= issued[pick] + 7'd1;
    end
  end

  // SEQUENCE

  always_comb begin
    state_next = state;
    step_next = step;
    op_rung_next = op_rung;
    op_last_rung_next = op_last_rung;
    op_kind_next = op_kind;
    if (!rst_n || clear) begin
      state_next = ORDER_IDLE;
      step_next = '0;
      op_rung_next = '0;
      op_last_rung_next = '0;
      op_kind_next = '0;
    end else begin
      case (state)
        ORDER_IDLE: begin
          if (frame_accept) begin
            state_next = ORDER_OPERAND;
            step_next = '0;
            op_rung_next = '0;
            op_last_rung_next = 3'(RUNGS - 1);
            op_kind_next = KIND_TOP;
          end
        end
        ORDER_OPERAND: begin
          state_next = ORDER_REQUEST;
        end
        ORDER_REQUEST: begin
          if (op_sent) begin
            if (op_final) begin
              state_next = ORDER_RESULTS;
            end else begin
              state_next = ORDER_OPERAND;
            end
            if (op_kind == KIND_FIRST) begin
              op_kind_next = KIND_TOP;
              op_rung_next = op_rung + 3'd1;
            end else begin
              op_kind_next = op_kind + 2'd1;
            end
          end
        end
        ORDER_RESULTS: begin
          if (outstanding == 3'd0) begin
            state_next = ORDER_READY;
          end
        end
        ORDER_READY: begin
          if (step_open) begin
            state_next = ORDER_PICK;
          end
        end
        default: begin
          if (issue) begin
            state_next = ORDER_OPERAND;
            op_rung_next = pick;
            op_last_rung_next = pick;
            op_kind_next = KIND_TOP;
          end else if (ready_q == '0) begin
            if (7'(step) + 7'd1 == top_rows) begin
              state_next = ORDER_IDLE;
            end else begin
              state_next = ORDER_READY;
              step_next = step + 6'd1;
            end
          end
        end
      endcase
    end
  end

  // ROW OUTPUT

  logic row_clk;
  logic row_valid_next;

  lps_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_rung <= pick;
    row_index <= issued[pick][5:0];
    row_need_up <= need_up[pick];
    row_last <= final_row_q[pick] && (done_q | (RUNGS'(1) << pick)) == '1;
  end

  always_comb begin
    row_valid_next = row_valid;
    if (!rst_n || clear) begin
      row_valid_next = 1'b0;
    end else if (issue) begin
      row_valid_next = 1'b1;
    end else if (row_take) begin
      row_valid_next = 1'b0;
    end
  end

  // CONTROL CLOCK GATE

  // The gate opens on the terms under which a register of the group loads.
  // A state that waits (results outstanding, step not yet scaled, row not
  // yet taken) keeps it closed.
  logic control_clk;
  logic control_enable;

  assign control_enable = !rst_n || clear
                          || state == ORDER_OPERAND
                          || (state == ORDER_RESULTS && outstanding == 3'd0)
                          || (state == ORDER_PICK && (!row_valid || ready_q == '0))
                          || (state == ORDER_READY && step_open)
                          || order_start || op_sent || mul_result_valid || row_take;

  lps_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    state <= state_next;
    step <= step_next;
    op_rung <= op_rung_next;
    op_last_rung <= op_last_rung_next;
    op_kind <= op_kind_next;
    outstanding <= outstanding_next;
    row_valid <= row_valid_next;
  end

  // RULES

  // A closed control gate holds only registers that keep their value.
  always @(posedge clk) begin
    if (rst_n && !control_enable) begin
      assert ({state_next, step_next, op_rung_next, op_last_rung_next, op_kind_next,
               outstanding_next, row_valid_next}
              === {state, step, op_rung, op_last_rung, op_kind, outstanding, row_valid});
    end
  end

  // Every row of an accepted ladder is issued by the last step.
  always @(posedge clk) begin
    if (rst_n && state == ORDER_PICK && ready_q == '0 && 7'(step) + 7'd1 == top_rows) begin
      assert (done_q == '1);
    end
  end

endmodule
