// Seed packets of the evaluated lower-rung CTUs, ten beats each.
module lps_seed_out
  import lps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_pin_n,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic                  hold,              // start no new packet

  // CTU descriptors in dispatch order
  input  logic                  desc_valid,
  input  logic [2:0]            desc_rung,         // rung index, r - 1
  input  logic [5:0]            desc_x,
  input  logic [5:0]            desc_y,
  input  logic                  desc_first,
  input  logic                  desc_last,
  input  logic                  desc_row_end,
  input  logic [8:0]            desc_tree_addr,
  input  logic [10:0]           desc_vector_addr,
  input  logic [3:0]            desc_column_mask,  // unit columns inside the picture
  input  logic [3:0]            desc_row_mask,     // unit rows inside the picture
  output logic                  desc_ready,

  // evaluator results in the same order
  input  logic                  result_valid,
  input  logic [1:0]            result_candidate,
  input  logic [31:0]           result_cost,

  input  logic [2:0]            frame_channel,
  input  logic [3:0]            frame_number,

  // store read ports
  output logic                  tree_read_req,
  output logic [8:0]            tree_read_addr,
  input  logic                  tree_read_grant,
  input  logic                  tree_read_valid,
  input  logic [127:0]          tree_read_data,
  output logic                  vector_read_req,
  output logic [10:0]           vector_read_addr,
  input  logic                  vector_read_grant,
  input  logic                  vector_read_valid,
  input  logic [127:0]          vector_read_data,

  // seed stream
  output logic                  seed_valid,
  input  logic                  seed_ready,
  output logic                  seed_first,
  output logic [127:0]          seed_data,

  output logic [RUNGS-1:0][6:0] rows_sent,
  output logic                  packet_in_progress,
  output logic                  frame_drained
);

  localparam int DESC_BITS = 46;
  localparam int RESULT_BITS = 34;

  // QUEUE

  logic [1:0]           push_index;
  logic [1:0]           result_index;
  logic [1:0]           send_index;
  logic [2:0]           entry_count;
  logic [2:0]           evaluated_count;
  logic [1:0]           push_index_next;
  logic [1:0]           result_index_next;
  logic [1:0]           send_index_next;
  logic [2:0]           entry_count_next;
  logic [2:0]           evaluated_count_next;
  logic                 last_beat;
  logic                 pop;                       // last beat sent in the previous cycle
  logic                 pop_next;
  logic [DESC_BITS-1:0] desc_word;
  logic [3:0]           desc_clk;
  logic [3:0]           result_clk;

  logic [DESC_BITS-1:0]   desc_entry [4];
  logic [RESULT_BITS-1:0] result_entry [4];

  assign desc_ready = ~entry_count[2];
  assign desc_word = {desc_rung, desc_x, desc_y, desc_first, desc_last, desc_row_end,
                      desc_tree_addr, desc_vector_addr, desc_column_mask, desc_row_mask};

  always_comb begin
    push_index_next = push_index;
    result_index_next = result_index;
    send_index_next = send_index;
    entry_count_next = entry_count;
    evaluated_count_next = evaluated_count;
    if (!rst_n || clear) begin
      push_index_next = '0;
      result_index_next = '0;
      send_index_next = '0;
      entry_count_next = '0;
      evaluated_count_next = '0;
    end else begin
      if (desc_valid) begin
        push_index_next = push_index + 2'd1;
      end
      if (result_valid) begin
        result_index_next = result_index + 2'd1;
      end
      if (pop) begin
        send_index_next = send_index + 2'd1;
      end
      entry_count_next = entry_count + 3'(desc_valid) - 3'(pop);
      evaluated_count_next = evaluated_count + 3'(result_valid) - 3'(pop);
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    lps_clock_gate u_desc_gate (
      .clk       (clk),
      .enable    (desc_valid && push_index == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (desc_clk[e])
    );

    lps_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (result_valid && result_index == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (result_clk[e])
    );

    logic [DESC_BITS-1:0]   desc_stored;
    logic [RESULT_BITS-1:0] result_stored;

    always_ff @(posedge desc_clk[e]) begin
      desc_stored <= desc_word;
    end

    always_ff @(posedge result_clk[e]) begin
      result_stored <= {result_candidate, result_cost};
    end

    assign desc_entry[e] = desc_stored;
    assign result_entry[e] = result_stored;
  end

  // HEAD ENTRY

  logic [2:0]  head_rung;
  logic [5:0]  head_x;
  logic [5:0]  head_y;
  logic        head_first;
  logic        head_last;
  logic        head_row_end;
  logic [8:0]  head_tree_addr;
  logic [10:0] head_vector_addr;
  logic [3:0]  head_column_mask;
  logic [3:0]  head_row_mask;
  logic [1:0]  head_candidate;
  logic [31:0] head_cost;

  assign {head_rung, head_x, head_y, head_first, head_last, head_row_end,
          head_tree_addr, head_vector_addr, head_column_mask, head_row_mask} = desc_entry[send_index];
  assign {head_candidate, head_cost} = result_entry[send_index];

  // BEAT SEQUENCE

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_BEAT,
    SEND_READ,
    SEND_DATA
  } send_state_t;

  send_state_t send_state;
  logic [3:0]  beat;
  send_state_t send_state_next;
  logic [3:0]  beat_next;
  logic [2:0]  word;
  logic [10:0] vector_address;
  logic        start_packet;
  logic        handshake;
  logic        read_grant;
  logic        read_valid;
  logic        seed_valid_next;
  logic        seed_first_next;

  assign start_packet = send_state == SEND_IDLE && !pop && evaluated_count != 3'd0 && !hold;
  assign handshake = send_state == SEND_BEAT && seed_ready;
  assign last_beat = handshake && beat == 4'd9;

  // seed_ready only ends the beat here. The queue moves one cycle later, and
  // no packet starts in that cycle, so the input pin sees a short path.
  always_comb begin
    pop_next = pop;
    if (!rst_n) begin
      pop_next = 1'b0;
    end else begin
      pop_next = last_beat;
    end
  end
  assign word = 3'(beat - 4'd2);
  assign read_grant = beat == 4'd1 ? tree_read_grant : vector_read_grant;
  assign read_valid = beat == 4'd1 ? tree_read_valid : vector_read_valid;

  always_comb begin
    send_state_next = send_state;
    beat_next = beat;
    if (!rst_n) begin
      send_state_next = SEND_IDLE;
      beat_next = '0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (start_packet) begin
            send_state_next = SEND_BEAT;
            beat_next = '0;
          end
        end
        SEND_BEAT: begin
          if (last_beat) begin
            send_state_next = SEND_IDLE;
          end else if (seed_ready) begin
            send_state_next = SEND_READ;
            beat_next = beat + 4'd1;
          end
        end
        SEND_READ: begin
          if (read_grant) begin
            send_state_next = SEND_DATA;
          end
        end
        default: begin
          if (read_valid) begin
            send_state_next = SEND_BEAT;
          end
        end
      endcase
    end
  end

  assign packet_in_progress = send_state != SEND_IDLE || pop;
  assign tree_read_req = send_state == SEND_READ && beat == 4'd1;
  assign tree_read_addr = head_tree_addr;
  assign vector_read_req = send_state == SEND_READ && beat != 4'd1;
  assign vector_read_addr = vector_address;

  // The vector words of a packet are read from consecutive addresses.
  logic vector_address_clk;

  lps_clock_gate u_vector_address_gate (
    .clk       (clk),
    .enable    (start_packet || (vector_read_req && vector_read_grant)),
    .scan_en   (scan_en),
    .gated_clk (vector_address_clk)
  );

  always_ff @(posedge vector_address_clk) begin
    if (start_packet) begin
      vector_address <= head_vector_addr;
    end else begin
      vector_address <= vector_address + 11'd1;
    end
  end

  // OUTPUT REGISTERS

  logic [127:0] header;
  logic [127:0] vector_word;
  logic         keep_low;
  logic         keep_high;
  logic         data_clk;
  logic         load_data;

  assign header = {70'd0, frame_number, head_last, head_first, head_cost, head_candidate,
                   head_y, head_x, head_rung + 3'd1, frame_channel};
  assign keep_low = head_column_mask[{word[0], 1'b0}] & head_row_mask[word[2:1]];
  assign keep_high = head_column_mask[{word[0], 1'b1}] & head_row_mask[word[2:1]];
  assign vector_word = {vector_read_data[127:64] & {64{keep_high}},
                        vector_read_data[63:0] & {64{keep_low}}};
  assign load_data = send_state == SEND_DATA && read_valid;
  assign seed_valid_next = start_packet || load_data || (send_state == SEND_BEAT && !seed_ready);

  lps_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (start_packet || load_data),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (start_packet) begin
      seed_data <= header;
    end else if (beat == 4'd1) begin
      seed_data <= tree_read_data;
    end else begin
      seed_data <= vector_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      seed_valid <= 1'b0;
    end else begin
      seed_valid <= rst_n & seed_valid_next;
    end
  end

  always_comb begin
    seed_first_next = seed_first;
    if (!rst_n) begin
      seed_first_next = 1'b0;
    end else if (start_packet || load_data) begin
      seed_first_next = start_packet;
    end
  end

  // ROW AND FRAME PROGRESS

  logic sent_clk;
  logic frame_drained_next;
  logic sent_reset;

  assign sent_reset = !rst_n || clear || (pop && head_last);

  lps_clock_gate u_sent_gate (
    .clk       (clk),
    .enable    (sent_reset || (pop && head_row_end)),
    .scan_en   (scan_en),
    .gated_clk (sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    if (sent_reset) begin
      rows_sent <= '0;
    end else begin
      rows_sent[head_rung] <= rows_sent[head_rung] + 7'd1;
    end
  end

  always_comb begin
    frame_drained_next = frame_drained;
    if (!rst_n) begin
      frame_drained_next = 1'b0;
    end else begin
      frame_drained_next = pop & head_last;
    end
  end

  // CONTROL GATE

  logic control_clk;
  logic control_enable;
  logic read_accept;

  assign read_accept = send_state == SEND_READ && read_grant;
  assign control_enable = !rst_n | clear | pop | frame_drained | load_data
                        | desc_valid | result_valid | start_packet | handshake | read_accept;

  lps_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    push_index <= push_index_next;
    result_index <= result_index_next;
    send_index <= send_index_next;
    entry_count <= entry_count_next;
    evaluated_count <= evaluated_count_next;
    pop <= pop_next;
    send_state <= send_state_next;
    seed_first <= seed_first_next;
    frame_drained <= frame_drained_next;
  end

  // STATE GATE

  logic state_clk;
  logic state_enable;

  // beat is too late for the compare. It moves only when a packet starts and
  // in SEND_BEAT, and start_packet already enables u_data_gate.
  assign state_enable = !rst_n | (send_state == SEND_BEAT) | start_packet;

  lps_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    beat <= beat_next;
  end

  // RULES

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(desc_valid && entry_count[2]));
      assert (!(result_valid && evaluated_count == entry_count));
      assert (!(clear && send_state != SEND_IDLE));
    end
    if (rst_n && !control_enable) begin
      assert ({push_index_next, result_index_next, send_index_next, entry_count_next,
               evaluated_count_next, pop_next, send_state_next, seed_first_next, frame_drained_next}
              == {push_index, result_index, send_index, entry_count, evaluated_count,
                  pop, send_state, seed_first, frame_drained});
    end
  end

endmodule
