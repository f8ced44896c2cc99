// Tree store of two SRAM banks with fixed-priority access.
module lps_tree_store
  import lps_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         eval_write_req,
  input  logic [8:0]   eval_write_addr,
  input  logic [127:0] eval_write_data,
  output logic         eval_write_grant,

  input  logic         seed_read_req,
  input  logic [8:0]   seed_read_addr,
  output logic         seed_read_grant,
  output logic         seed_read_valid,
  output logic [127:0] seed_read_data,

  input  logic         sample_read_req,
  input  logic [8:0]   sample_read_addr,
  output logic         sample_read_grant,
  output logic         sample_read_valid,
  output logic [127:0] sample_read_data,

  input  logic         scaler_write_req,
  input  logic [8:0]   scaler_write_addr,
  input  logic [127:0] scaler_write_data,
  output logic         scaler_write_grant
);

  localparam int BANKS = TREE_WORDS / 256;

  // ARBITRATION
  // A requester loses its bank to any higher requester that asks for the
  // same bank, whether or not that one is granted itself.

  logic eval_bank;
  logic seed_bank;
  logic sample_bank;
  logic scaler_bank;

  assign eval_bank = eval_write_addr[8];
  assign seed_bank = seed_read_addr[8];
  assign sample_bank = sample_read_addr[8];
  assign scaler_bank = scaler_write_addr[8];

  assign eval_write_grant = eval_write_req;
  assign seed_read_grant = seed_read_req
                         & !(eval_write_req & (eval_bank == seed_bank));
  assign sample_read_grant = sample_read_req
                           & !(eval_write_req & (eval_bank == sample_bank))
                           & !(seed_read_req & (seed_bank == sample_bank));
  assign scaler_write_grant = scaler_write_req
                            & !(eval_write_req & (eval_bank == scaler_bank))
                            & !(seed_read_req & (seed_bank == scaler_bank))
                            & !(sample_read_req & (sample_bank == scaler_bank));

  // BANKS

  logic [BANKS-1:0][127:0] bank_data;            // read data at the channel mouth
  logic [BANKS-1:0]        bank_issued;          // read_issued of each bank
  logic [BANKS-1:0]        bank_issued_next;
  logic                    control_clk;
  logic                    control_enable;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic         eval_here;
    logic         request;
    logic         seed_here;
    logic         sample_here;
    logic         scaler_here;
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;
    logic [127:0] read_data;
    logic         read_issued;
    logic         read_issued_next;
    logic         mouth_clk;
    logic [127:0] mouth_data;

    assign eval_here = eval_write_grant & (eval_bank == 1'(b));
    assign seed_here = seed_read_grant & (seed_bank == 1'(b));
    assign sample_here = sample_read_grant & (sample_bank == 1'(b));
    assign scaler_here = scaler_write_grant & (scaler_bank == 1'(b));
    assign enable = eval_here | seed_here | sample_here | scaler_here;
    assign request = (eval_write_req & (eval_bank == 1'(b)))
                   | (seed_read_req & (seed_bank == 1'(b)))
                   | (sample_read_req & (sample_bank == 1'(b)))
                   | (scaler_write_req & (scaler_bank == 1'(b)));
    assign write = eval_here | scaler_here;
    assign address = eval_here ? eval_write_addr[7:0]
                   : seed_here ? seed_read_addr[7:0]
                   : sample_here ? sample_read_addr[7:0]
                   : scaler_write_addr[7:0];
    assign write_data = eval_here ? eval_write_data : scaler_write_data;

    lps_sram u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .request    (request),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    always_comb begin
      read_issued_next = read_issued;
      if (!rst_n) begin
        read_issued_next = 1'b0;
      end else begin
        read_issued_next = enable & !write;
      end
    end

    always_ff @(posedge control_clk) begin
      read_issued <= read_issued_next;
    end

    assign bank_issued[b] = read_issued;
    assign bank_issued_next[b] = read_issued_next;

    lps_clock_gate u_mouth_gate (
      .clk       (clk),
      .enable    (read_issued),
      .scan_en   (scan_en),
      .gated_clk (mouth_clk)
    );

    always_ff @(posedge mouth_clk) begin
      mouth_data <= read_data;
    end

    assign bank_data[b] = mouth_data;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (2'(eval_here) + 2'(seed_here) + 2'(sample_here) + 2'(scaler_here) <= 2'd1);
        assert (request || !enable);
      end
    end
  end

  // READ RETURN

  logic [1:0] seed_pending;
  logic [1:0] seed_pending_next;
  logic [1:0] sample_pending;
  logic [1:0] sample_pending_next;
  logic [1:0] seed_pending_bank;
  logic [1:0] seed_pending_bank_next;
  logic [1:0] sample_pending_bank;
  logic [1:0] sample_pending_bank_next;

  always_comb begin
    seed_pending_next = seed_pending;
    sample_pending_next = sample_pending;
    if (!rst_n) begin
      seed_pending_next = '0;
      sample_pending_next = '0;
    end else begin
      seed_pending_next = {seed_pending[0], seed_read_grant};
      sample_pending_next = {sample_pending[0], sample_read_grant};
    end
  end

  // The bank of a read loads with its grant and moves on with its pending
  // bit. Readers take the data only with the valid bit, so it holds otherwise.
  always_comb begin
    seed_pending_bank_next = seed_pending_bank;
    sample_pending_bank_next = sample_pending_bank;
    if (seed_read_grant) begin
      seed_pending_bank_next[0] = seed_bank;
    end
    if (seed_pending[0]) begin
      seed_pending_bank_next[1] = seed_pending_bank[0];
    end
    if (sample_read_grant) begin
      sample_pending_bank_next[0] = sample_bank;
    end
    if (sample_pending[0]) begin
      sample_pending_bank_next[1] = sample_pending_bank[0];
    end
  end

  assign seed_read_valid = seed_pending[1];
  assign sample_read_valid = sample_pending[1];
  assign seed_read_data = bank_data[seed_pending_bank[1]];
  assign sample_read_data = bank_data[sample_pending_bank[1]];

  // CONTROL CLOCK GATE

  assign control_enable = !rst_n | (|seed_pending) | (|sample_pending) | (|bank_issued)
                        | seed_read_grant | sample_read_grant;

  lps_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    seed_pending <= seed_pending_next;
    sample_pending <= sample_pending_next;
    seed_pending_bank <= seed_pending_bank_next;
    sample_pending_bank <= sample_pending_bank_next;
  end

  // RULES

  always @(posedge clk) begin
    if (rst_n && !control_enable) begin
      assert ({seed_pending_next, sample_pending_next, bank_issued_next,
               seed_pending_bank_next, sample_pending_bank_next}
              == {seed_pending, sample_pending, bank_issued,
                  seed_pending_bank, sample_pending_bank});
    end
  end

endmodule
