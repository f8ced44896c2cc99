// SATD of 8x8 sample blocks, one block row accepted per cycle.
module lps_satd_lane
  import lps_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic                 accept,
  input  logic [LANE_BITS-1:0] beat,
  output logic                 satd_valid,
  output logic [20:0]          satd
);

  // ROW COUNTER

  logic [2:0] row_count;                         // accepted beats modulo 8
  logic [2:0] input_row;                         // row held in the input register
  logic [2:0] input_row_next;
  logic       input_valid;
  logic       state_clk;
  logic       state_enable;
  logic       control_clk;
  logic       control_enable;

  // accept comes too late for the control gate's compare, so the counter has
  // its own gate. It opens on clear and accept, the only cycles that load it.
  assign state_enable = clear | accept;

  lps_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (clear) begin
      row_count <= '0;
    end else if (accept) begin
      row_count <= row_count + 3'd1;
    end
  end

  always_comb begin
    input_row_next = input_row;
    if (clear) begin
      input_row_next = '0;
    end else begin
      input_row_next = row_count;
    end
  end

  // accept arrives late in the cycle, so it loads only the counter and the
  // input gate. A new row is in the input register whenever the counter has
  // moved since the last cycle.
  assign input_valid = row_count != input_row;

  // INPUT REGISTER

  logic                 input_clk;
  logic [LANE_BITS-1:0] input_beat;

  lps_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_beat <= beat;
  end

  // DIFFERENCE AND FIRST ROW BUTTERFLY

  logic signed [10:0] difference [8];
  logic signed [11:0] row_first [8];
  logic               row_one_clk;
  logic signed [11:0] row_one [8];
  logic [2:0]         row_one_index;
  logic               row_one_valid;
  logic               row_one_valid_next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      difference[i] = 11'(input_beat[10*i +: 10]) - 11'(input_beat[80 + 10*i +: 10]);
    end
    for (int i = 0; i < 4; i++) begin
      row_first[i] = 12'(difference[i]) + 12'(difference[i + 4]);
      row_first[i + 4] = 12'(difference[i]) - 12'(difference[i + 4]);
    end
  end

  lps_clock_gate u_row_one_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (row_one_clk)
  );

  always_ff @(posedge row_one_clk) begin
    for (int i = 0; i < 8; i++) begin
      row_one[i] <= row_first[i];
    end
    row_one_index <= input_row;
  end

  always_comb begin
    row_one_valid_next = row_one_valid;
    if (clear) begin
      row_one_valid_next = 1'b0;
    end else begin
      row_one_valid_next = input_valid;
    end
  end

  // SECOND AND THIRD ROW BUTTERFLIES

  logic signed [12:0] row_second [8];
  logic signed [13:0] row_third [8];
  logic [8*14-1:0]    row_word;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      row_second[i] = 13'(row_one[i]) + 13'(row_one[i + 2]);
      row_second[i + 2] = 13'(row_one[i]) - 13'(row_one[i + 2]);
      row_second[i + 4] = 13'(row_one[i + 4]) + 13'(row_one[i + 6]);
      row_second[i + 6] = 13'(row_one[i + 4]) - 13'(row_one[i + 6]);
    end
    for (int i = 0; i < 8; i += 2) begin
      row_third[i] = 14'(row_second[i]) + 14'(row_second[i + 1]);
      row_third[i + 1] = 14'(row_second[i]) - 14'(row_second[i + 1]);
    end
    for (int i = 0; i < 8; i++) begin
      row_word[14*i +: 14] = row_third[i];
    end
  end

  // TRANSPOSE STORE

  // Two buffers of eight rows. Rows of the next block enter one buffer while
  // the columns of the last block are read from the other.
  logic            write_buffer;
  logic            write_buffer_next;
  logic            block_done;
  wire [8*14-1:0]  stored_row [2][8];

  assign block_done = row_one_valid & (row_one_index == 3'd7);

  always_comb begin
    write_buffer_next = write_buffer;
    if (clear) begin
      write_buffer_next = 1'b0;
    end else if (block_done) begin
      write_buffer_next = ~write_buffer;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar r = 0; r < 8; r++) begin : g_row
      logic            row_clk;
      logic [8*14-1:0] row_data;

      lps_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (row_one_valid & (write_buffer == 1'(b)) & (row_one_index == 3'(r))),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_data <= row_word;
      end

      assign stored_row[b][r] = row_data;
    end
  end

  // COLUMN READ

  // One-hot select over both buffers (bit 8 x buffer + column). A block that
  // is complete starts at column 0 of the buffer that it filled, and the bit
  // moves one column a cycle. The select is kept one-hot, without a decoder,
  // because it fans out to every stored bit.
  logic [15:0]        read_select;
  logic [15:0]        read_select_next;
  logic               read_active;
  logic signed [13:0] column_read [8];
  logic               column_clk;
  logic signed [13:0] column [8];
  logic               column_start;
  logic               column_end;
  logic               column_valid;
  logic               column_valid_next;

  always_comb begin
    read_select_next = read_select;
    if (clear) begin
      read_select_next = '0;
    end else if (block_done) begin
      read_select_next = write_buffer ? 16'h0100 : 16'h0001;
    end else begin
      read_select_next = {read_select[14:8], 1'b0, read_select[6:0], 1'b0};
    end
  end

  assign read_active = |read_select;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      column_read[r] = '0;
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 8; c++) begin
          column_read[r] = column_read[r] | (stored_row[b][r][14*c +: 14] & {14{read_select[8*b + c]}});
        end
      end
    end
  end

  lps_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (read_active),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int i = 0; i < 8; i++) begin
      column[i] <= column_read[i];
    end
    column_start <= read_select[0] | read_select[8];
    column_end <= read_select[7] | read_select[15];
  end

  always_comb begin
    column_valid_next = column_valid;
    if (clear) begin
      column_valid_next = 1'b0;
    end else begin
      column_valid_next = read_active;
    end
  end

  // FIRST COLUMN BUTTERFLY

  logic signed [14:0] column_first [8];
  logic               column_one_clk;
  logic signed [14:0] column_one [8];
  logic               column_one_start;
  logic               column_one_end;
  logic               column_one_valid;
  logic               column_one_valid_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      column_first[i] = 15'(column[i]) + 15'(column[i + 4]);
      column_first[i + 4] = 15'(column[i]) - 15'(column[i + 4]);
    end
  end

  lps_clock_gate u_column_one_gate (
    .clk       (clk),
    .enable    (column_valid),
    .scan_en   (scan_en),
    .gated_clk (column_one_clk)
  );

  always_ff @(posedge column_one_clk) begin
    for (int i = 0; i < 8; i++) begin
      column_one[i] <= column_first[i];
    end
    column_one_start <= column_start;
    column_one_end <= column_end;
  end

  always_comb begin
    column_one_valid_next = column_one_valid;
    if (clear) begin
      column_one_valid_next = 1'b0;
    end else begin
      column_one_valid_next = column_valid;
    end
  end

  // SECOND AND THIRD COLUMN BUTTERFLIES

  logic signed [15:0] column_second [8];
  logic signed [16:0] column_third [8];
  logic               column_two_clk;
  logic signed [16:0] column_two [8];
  logic               column_two_start;
  logic               column_two_end;
  logic               column_two_valid;
  logic               column_two_valid_next;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      column_second[i] = 16'(column_one[i]) + 16'(column_one[i + 2]);
      column_second[i + 2] = 16'(column_one[i]) - 16'(column_one[i + 2]);
      column_second[i + 4] = 16'(column_one[i + 4]) + 16'(column_one[i + 6]);
      column_second[i + 6] = 16'(column_one[i + 4]) - 16'(column_one[i + 6]);
    end
    for (int i = 0; i < 8; i += 2) begin
      column_third[i] = 17'(column_second[i]) + 17'(column_second[i + 1]);
      column_third[i + 1] = 17'(column_second[i]) - 17'(column_second[i + 1]);
    end
  end

  lps_clock_gate u_column_two_gate (
    .clk       (clk),
    .enable    (column_one_valid),
    .scan_en   (scan_en),
    .gated_clk (column_two_clk)
  );

  always_ff @(posedge column_two_clk) begin
    for (int i = 0; i < 8; i++) begin
      column_two[i] <= column_third[i];
    end
    column_two_start <= column_one_start;
    column_two_end <= column_one_end;
  end

  always_comb begin
    column_two_valid_next = column_two_valid;
    if (clear) begin
      column_two_valid_next = 1'b0;
    end else begin
      column_two_valid_next = column_one_valid;
    end
  end

  // COLUMN SUM IN CARRY-SAVE FORM

  // A magnitude is taken as the ones' complement, and the count of negative
  // coefficients is added as a ninth operand. The nine operands are reduced
  // to two by full adders, so this stage has no carry chain. Arithmetic is
  // modulo 2^19, which is exact because the block sum stays below 2^19.
  logic [15:0] magnitude [8];
  logic [3:0]  negative_count;
  logic [18:0] level_one [6];
  logic [18:0] level_two [4];
  logic [18:0] level_three [3];
  logic [18:0] level_four [2];
  logic        partial_clk;
  logic [18:0] partial_sum;
  logic [18:0] partial_carry;
  logic        partial_start;
  logic        partial_end;
  logic        partial_valid;
  logic        partial_valid_next;

  function automatic logic [37:0] compress(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c);
    logic [18:0] sum_bits;
    logic [18:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  always_comb begin
    negative_count = '0;
    for (int i = 0; i < 8; i++) begin
      magnitude[i] = column_two[i][15:0] ^ {16{column_two[i][16]}};
      negative_count = negative_count + 4'(column_two[i][16]);
    end
    {level_one[1], level_one[0]} = compress(19'(magnitude[0]), 19'(magnitude[1]), 19'(magnitude[2]));
    {level_one[3], level_one[2]} = compress(19'(magnitude[3]), 19'(magnitude[4]), 19'(magnitude[5]));
    {level_one[5], level_one[4]} = compress(19'(magnitude[6]), 19'(magnitude[7]), 19'(negative_count));
    {level_two[1], level_two[0]} = compress(level_one[0], level_one[1], level_one[2]);
    {level_two[3], level_two[2]} = compress(level_one[3], level_one[4], level_one[5]);
    {level_three[1], level_three[0]} = compress(level_two[0], level_two[1], level_two[2]);
    level_three[2] = level_two[3];
    {level_four[1], level_four[0]} = compress(level_three[0], level_three[1], level_three[2]);
  end

  lps_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (column_two_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_sum <= level_four[0];
    partial_carry <= level_four[1];
    partial_start <= column_two_start;
    partial_end <= column_two_end;
  end

  always_comb begin
    partial_valid_next = partial_valid;
    if (clear) begin
      partial_valid_next = 1'b0;
    end else begin
      partial_valid_next = column_two_valid;
    end
  end

  // BLOCK SUM

  // 19 bits hold the largest block sum (64 x 8 x 1023). The sum starts at 2
  // for the rounding of (sum + 2) >> 2.
  logic [18:0] sum_base;
  logic [18:0] sum_next;
  logic        sum_clk;
  logic [18:0] sum;
  logic        result_clk;
  logic [16:0] result;
  logic        satd_valid_next;

  assign sum_base = partial_start ? 19'd2 : sum;
  assign sum_next = sum_base + partial_sum + partial_carry;

  lps_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
  end

  lps_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (partial_valid & partial_end),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= sum_next[18:2];
  end

  always_comb begin
    satd_valid_next = satd_valid;
    if (clear) begin
      satd_valid_next = 1'b0;
    end else begin
      satd_valid_next = partial_valid & partial_end;
    end
  end

  assign satd = 21'(result);

  // CONTROL CLOCK GATE

  // The gate opens in clear, on a new input row and while any stage of the
  // pipe holds a row or a column.
  assign control_enable = clear | input_valid | row_one_valid | read_active | column_valid
                        | column_one_valid | column_two_valid | partial_valid | satd_valid;

  lps_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    input_row <= input_row_next;
    row_one_valid <= row_one_valid_next;
    write_buffer <= write_buffer_next;
    read_select <= read_select_next;
    column_valid <= column_valid_next;
    column_one_valid <= column_one_valid_next;
    column_two_valid <= column_two_valid_next;
    partial_valid <= partial_valid_next;
    satd_valid <= satd_valid_next;
  end

  // RULES

  // No register behind a closed gate may have a next state that differs from
  // its value. The lane has no reset, and a closed gate holds every value, so
  // the check is made in every cycle.
  always @(posedge clk) begin
    if (!control_enable) begin
      assert ({input_row_next, row_one_valid_next, write_buffer_next, read_select_next,
               column_valid_next, column_one_valid_next, column_two_valid_next,
               partial_valid_next, satd_valid_next}
              == {input_row, row_one_valid, write_buffer, read_select,
                  column_valid, column_one_valid, column_two_valid,
                  partial_valid, satd_valid});
    end
  end

endmodule
