// Depth samples of a lower-rung CTU taken from the refined trees of the rung above.
module lps_tree_sampler
  import lps_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,

  input  logic                   start,
  input  logic [2:0]             start_rung,       // rung index, r - 1
  input  logic [5:0]             start_column,
  input  logic [5:0]             start_row,

  // frame constants
  input  logic [11:0]            top_width,
  input  logic [11:0]            top_height,
  input  logic [6:0]             top_cols,
  input  logic [RUNGS-1:0][11:0] rung_width,
  input  logic [RUNGS-1:0][11:0] rung_height,
  input  logic [RUNGS-1:0][6:0]  rung_cols,
  input  logic [RUNGS-1:0][21:0] rung_q,
  input  logic [RUNGS-1:0][8:0]  tree_base,

  // shared multiplier
  output logic                   mul_req,
  input  logic                   mul_grant,
  output logic [11:0]            mul_operand,
  output logic [21:0]            mul_factor,
  output logic [3:0]             mul_tag,
  input  logic                   mul_result_valid,
  input  logic [3:0]             mul_result_tag,
  input  logic [17:0]            mul_result,

  // tree store sample port
  output logic                   sample_read_req,
  output logic [8:0]             sample_read_addr,
  input  logic                   sample_read_grant,
  input  logic                   sample_read_valid,
  input  logic [127:0]           sample_read_data,

  output logic                   done,
  output logic [127:0]           samples
);

  typedef enum logic [2:0] {
    SAMPLE_IDLE,
    SAMPLE_MAP,
    SAMPLE_RESULTS,
    SAMPLE_ROW,
    SAMPLE_ADDRESS,
    SAMPLE_REQUEST,
    SAMPLE_WAIT,
    SAMPLE_BLOCKS
  } sample_state_t;

  sample_state_t state;
  logic [2:0]    rung;
  logic [5:0]    column;
  logic [5:0]    row;
  logic [3:0]    op_index;
  logic          last_result;

  logic          ctu_clk;
  logic          state_clk;

  lps_clock_gate u_ctu_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (ctu_clk)
  );

  always_ff @(posedge ctu_clk) begin
    rung <= start_rung;
    column <= start_column;
    row <= start_row;
  end

  // MAPPED BLOCK CENTRES

  // Operations 0 to 7 map the block column centres, 8 to 15 the block row
  // centres, of this CTU into the rung above.
  logic [11:0] upper_width;
  logic [11:0] upper_height;
  logic        vertical;
  logic [11:0] result_limit;
  logic [8:0]  result_block;
  logic        result_in_picture;

  assign upper_width = rung == 3'd0 ? top_width : rung_width[rung - 3'd1];
  assign upper_height = rung == 3'd0 ? top_height : rung_height[rung - 3'd1];

  assign mul_req = state == SAMPLE_MAP;
  assign mul_operand = {op_index[3] ? row : column, op_index[2:0], 3'b100};
  assign mul_factor = rung_q[rung];
  assign mul_tag = op_index;

  assign vertical = mul_result_tag[3];
  assign result_limit = vertical ? upper_height : upper_width;
  assign result_block = mul_result >= 18'(result_limit) ? 9'((result_limit - 12'd1) >> 3) : mul_result[11:3];
  assign result_in_picture = vertical ? {row, mul_result_tag[2:0], 3'b000} < rung_height[rung]
                                  : {column, mul_result_tag[2:0], 3'b000} < rung_width[rung];
  assign last_result = mul_result_valid && mul_result_tag == 4'd15;

  // Results arrive in order, so they shift into place.
  logic [15:0][8:0] position;                      // upper CTU and block, per operation
  logic [15:0]      in_picture;
  logic             position_clk;
  logic [5:0]       column_low;
  logic [5:0]       column_high;
  logic [5:0]       row_low;
  logic [5:0]       row_high;

  lps_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (mul_result_valid),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    position <= {result_block, position[15:1]};
    in_picture <= {result_in_picture, in_picture[15:1]};
    if (mul_result_tag[2:0] == 3'd0) begin
      if (vertical) begin
        row_low <= result_block[8:3];
      end else begin
        column_low <= result_block[8:3];
      end
    end
    if (result_in_picture) begin
      if (vertical) begin
        row_high <= result_block[8:3];
      end else begin
        column_high <= result_block[8:3];
      end
    end
  end

  // UPPER TREE WORDS

  logic [5:0]   word_column;
  logic [5:0]   word_row;
  logic [5:0]   word_column_next;
  logic [5:0]   word_row_next;
  logic [1:0]   ring_slot;
  logic [8:0]   ring_base;
  logic [6:0]   ring_cols;
  logic [8:0]   row_address;
  logic         row_clk;
  logic         address_clk;
  logic [7:0]   column_hit;
  logic [7:0]   row_hit;
  logic [127:0] tree_word;
  logic         word_clk;
  logic         last_word;

  // The top ring has four rows and the lower rings three.
  always_comb begin
    if (rung == 3'd0) begin
      ring_slot = word_row[1:0];
      ring_base = '0;
      ring_cols = top_cols;
    end else begin
      ring_slot = 2'(word_row % 6'd3);
      ring_base = tree_base[rung - 3'd1];
      ring_cols = rung_cols[rung - 3'd1];
    end
  end

  lps_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (state == SAMPLE_ROW),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_address <= ring_base + (ring_slot[0] ? 9'(ring_cols) : 9'd0) + (ring_slot[1] ? 9'({ring_cols, 1'b0}) : 9'd0);
  end

  lps_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (state == SAMPLE_ADDRESS),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    sample_read_addr <= row_address + 9'(word_column);
    for (int b = 0; b < 8; b++) begin
      column_hit[b] <= in_picture[b] && position[b][8:3] == word_column;
      row_hit[b] <= in_picture[8 + b] && position[8 + b][8:3] == word_row;
    end
  end

  assign sample_read_req = state == SAMPLE_REQUEST;
  assign last_word = word_column == column_high && word_row == row_high;

  lps_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (state == SAMPLE_WAIT && sample_read_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    tree_word <= sample_read_data;
  end

  // BLOCK ROWS

  // Each block row of the word is picked in one cycle and its eight blocks
  // are written into the samples in the next.
  logic [2:0]  block_row;
  logic [2:0]  block_row_next;
  logic [15:0] segment;
  logic [2:0]  segment_row;
  logic        segment_hit;
  logic        segment_valid;
  logic        segment_valid_next;
  logic        segment_clk;
  logic        samples_clk;
  logic        samples_write;

  lps_clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (state == SAMPLE_BLOCKS),
    .scan_en   (scan_en),
    .gated_clk (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment <= tree_word[16 * position[8 + block_row][2:0] +: 16];
    segment_row <= block_row;
    segment_hit <= row_hit[block_row];
  end

  always_comb begin
    segment_valid_next = segment_valid;
    if (!rst_n || clear) begin
      segment_valid_next = 1'b0;
    end else begin
      segment_valid_next = state == SAMPLE_BLOCKS;
    end
  end

  assign samples_write = segment_valid && segment_hit;

  lps_clock_gate u_samples_gate (
    .clk       (clk),
    .enable    (start || samples_write),
    .scan_en   (scan_en),
    .gated_clk (samples_clk)
  );

  // Blocks outside the picture keep the depth 3 loaded at the start.
  // The block row is decoded so that every write has a constant offset. Yosys
  // writes a variable offset on the left as a part-select from a negative
  // index, and Verilator reads that select as if it started at zero.
  always_ff @(posedge samples_clk) begin
    if (start) begin
      samples <= '1;
    end else begin
      for (int r = 0; r < 8; r++) begin
        for (int b = 0; b < 8; b++) begin
          if (segment_row == 3'(r) && column_hit[b]) begin
            samples[16 * r + 2 * b +: 2] <= segment[2 * position[b][2:0] +: 2];
          end
        end
      end
    end
  end

  // SEQUENCE

  always_ff @(posedge state_clk) begin
    if (!rst_n || clear) begin
      state <= SAMPLE_IDLE;
      op_index <= '0;
    end else begin
      case (state)
        SAMPLE_IDLE: begin
          if (start) begin
            state <= SAMPLE_MAP;
            op_index <= '0;
          end
        end
        SAMPLE_MAP: begin
          if (mul_grant) begin
            op_index <= op_index + 4'd1;
            if (op_index == 4'd15) begin
              state <= SAMPLE_RESULTS;
            end
          end
        end
        SAMPLE_RESULTS: begin
          if (last_result) begin
            state <= SAMPLE_ROW;
          end
        end
        SAMPLE_ROW: begin
          state <= SAMPLE_ADDRESS;
        end
        SAMPLE_ADDRESS: begin
          state <= SAMPLE_REQUEST;
        end
        SAMPLE_REQUEST: begin
          if (sample_read_grant) begin
            state <= SAMPLE_WAIT;
          end
        end
        SAMPLE_WAIT: begin
          if (sample_read_valid) begin
            state <= SAMPLE_BLOCKS;
          end
        end
        default: begin
          if (block_row == 3'd7) begin
            if (last_word) begin
              state <= SAMPLE_IDLE;
            end else if (word_column == column_high) begin
              state <= SAMPLE_ROW;
            end else begin
              state <= SAMPLE_ADDRESS;
            end
          end
        end
      endcase
    end
  end

  always_comb begin
    word_column_next = word_column;
    word_row_next = word_row;
    block_row_next = block_row;
    if (!rst_n || clear) begin
      word_column_next = '0;
      word_row_next = '0;
      block_row_next = '0;
    end else begin
      case (state)
        SAMPLE_RESULTS: begin
          if (last_result) begin
            word_column_next = column_low;
            word_row_next = row_low;
          end
        end
        SAMPLE_WAIT: begin
          if (sample_read_valid) begin
            block_row_next = '0;
          end
        end
        SAMPLE_BLOCKS: begin
          block_row_next = block_row + 3'd1;
          if (block_row == 3'd7 && !last_word) begin
            if (word_column == column_high) begin
              word_column_next = column_low;
              word_row_next = word_row + 6'd1;
            end else begin
              word_column_next = word_column + 6'd1;
            end
          end
        end
        default: ;
      endcase
    end
  end

  // The samples are complete one cycle after the last block row has left
  // the segment register.
  logic finishing;
  logic finishing_next;

  always_comb begin
    finishing_next = finishing;
    if (!rst_n || clear) begin
      finishing_next = 1'b0;
    end else begin
      finishing_next = state == SAMPLE_BLOCKS && block_row == 3'd7 && last_word;
    end
  end

  always_ff @(posedge state_clk) begin
    if (!rst_n || clear) begin
      done <= 1'b0;
    end else begin
      done <= finishing | (done & ~start);
    end
  end

  // CONTROL CLOCK GATE

  logic control_clk;
  logic control_enable;

  assign control_enable = !rst_n | clear | (state == SAMPLE_BLOCKS) | segment_valid | finishing
                        | (state == SAMPLE_WAIT && sample_read_valid)
                        | (state == SAMPLE_RESULTS && last_result);

  lps_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    word_column <= word_column_next;
    word_row <= word_row_next;
    block_row <= block_row_next;
    segment_valid <= segment_valid_next;
    finishing <= finishing_next;
  end

  // STATE CLOCK GATE

  // state and op_index leave SAMPLE_IDLE only on start, and done is set by
  // finishing and cleared by start. Their setup slack is too short for a
  // next-state compare, so the enable is built from registers, with start last.
  logic state_enable;

  assign state_enable = !rst_n | clear | (state != SAMPLE_IDLE) | finishing | start;

  lps_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  // RULES

  always @(posedge clk) begin
    if (rst_n && !control_enable) begin
      assert ({word_column_next, word_row_next, block_row_next, segment_valid_next, finishing_next}
              == {word_column, word_row, block_row, segment_valid, finishing});
    end
  end

endmodule
