// Vector store of six SRAM banks with half-word read-modify-write.
module lps_vector_store
  import lps_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         seed_read_req,
  input  logic [10:0]  seed_read_addr,
  output logic         seed_read_grant,
  output logic         seed_read_valid,
  output logic [127:0] seed_read_data,

  input  logic         vector_write_req,
  input  logic [10:0]  vector_write_addr,
  input  logic [1:0]   vector_write_mask,
  input  logic [127:0] vector_write_data,
  output logic         vector_write_grant
);

  localparam int BANKS = VECTOR_WORDS / 256;

  // READ-MODIFY-WRITE STATE
  // A half-word write reads its word in the grant cycle, waits one cycle for
  // the mouth register and writes the merged word in the next. Its bank
  // serves nothing else in those two cycles, and no other scaler write is
  // granted until it is done.

  logic         rmw_wait;                        // read issued last cycle
  logic         rmw_wait_next;
  logic         rmw_write;                       // merged word written this cycle
  logic         rmw_write_next;
  logic [10:0]  rmw_addr;
  logic [1:0]   rmw_mask;
  logic [127:0] rmw_data;
  logic         rmw_start;
  logic         rmw_clk;

  logic [2:0]   seed_bank;
  logic [2:0]   write_bank;
  logic [2:0]   rmw_bank;
  logic         seed_blocked;

  assign seed_bank = seed_read_addr[10:8];
  assign write_bank = vector_write_addr[10:8];
  assign rmw_bank = rmw_addr[10:8];
  assign seed_blocked = (rmw_wait | rmw_write) & (rmw_bank == seed_bank);

  assign seed_read_grant = seed_read_req & !seed_blocked;
  assign vector_write_grant = vector_write_req
                            & !rmw_wait
                            & !rmw_write
                            & !(seed_read_req & (seed_bank == write_bank));
  assign rmw_start = vector_write_grant & (vector_write_mask != 2'b11);

  always_comb begin
    rmw_wait_next = rmw_wait;
    rmw_write_next = rmw_write;
    if (!rst_n) begin
      rmw_wait_next = 1'b0;
      rmw_write_next = 1'b0;
    end else begin
      rmw_wait_next = rmw_start;
      rmw_write_next = rmw_wait;
    end
  end

  lps_clock_gate u_rmw_gate (
    .clk       (clk),
    .enable    (rmw_start),
    .scan_en   (scan_en),
    .gated_clk (rmw_clk)
  );

  always_ff @(posedge rmw_clk) begin
    rmw_addr <= vector_write_addr;
    rmw_mask <= vector_write_mask;
    rmw_data <= vector_write_data;
  end

  // BANKS

  logic [BANKS-1:0][127:0] bank_data;            // read data at the channel mouth
  logic [BANKS-1:0]        bank_issued;          // read_issued of each bank
  logic [BANKS-1:0]        bank_issued_next;
  logic                    control_clk;
  logic                    control_enable;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic         rmw_here;
    logic         request;
    logic         seed_here;
    logic         write_here;
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;
    logic [127:0] read_data;
    logic         read_issued;
    logic         read_issued_next;
    logic         mouth_clk;
    logic [127:0] mouth_data;

    assign rmw_here = rmw_write & (rmw_bank == 3'(b));
    assign seed_here = seed_read_grant & (seed_bank == 3'(b));
    assign write_here = vector_write_grant & (write_bank == 3'(b));
    assign enable = rmw_here | seed_here | write_here;
    assign request = rmw_here
                   | (seed_read_req & (seed_bank == 3'(b)))
                   | (vector_write_req & (write_bank == 3'(b)));
    assign write = rmw_here | (write_here & (vector_write_mask == 2'b11));
    assign address = rmw_here ? rmw_addr[7:0]
                   : seed_here ? seed_read_addr[7:0]
                   : vector_write_addr[7:0];
    assign write_data = rmw_here ? {rmw_mask[1] ? rmw_data[127:64] : mouth_data[127:64],
                                    rmw_mask[0] ? rmw_data[63:0] : mouth_data[63:0]}
                                 : vector_write_data;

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
        assert (2'(rmw_here) + 2'(seed_here) + 2'(write_here) <= 2'd1);
        assert (request || !enable);
        assert (!(rmw_wait && (rmw_bank == 3'(b)) && enable));
      end
    end
  end

  // READ RETURN

  logic [1:0] seed_pending;
  logic [1:0] seed_pending_next;
  logic [2:0] seed_pending_bank [2];
  logic [2:0] seed_pending_bank_next [2];

  always_comb begin
    seed_pending_next = seed_pending;
    if (!rst_n) begin
      seed_pending_next = '0;
    end else begin
      seed_pending_next = {seed_pending[0], seed_read_grant};
    end
  end

  // The bank of a read loads with its grant and moves on with its pending
  // bit. Readers take the data only with the valid bit, so it holds otherwise.
  always_comb begin
    seed_pending_bank_next = seed_pending_bank;
    if (seed_read_grant) begin
      seed_pending_bank_next[0] = seed_bank;
    end
    if (seed_pending[0]) begin
      seed_pending_bank_next[1] = seed_pending_bank[0];
    end
  end

  assign seed_read_valid = seed_pending[1];
  assign seed_read_data = bank_data[seed_pending_bank[1]];

  // CONTROL CLOCK GATE

  assign control_enable = !rst_n | rmw_wait | rmw_write | (|seed_pending) | (|bank_issued)
                        | rmw_start | seed_read_grant;

  lps_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    rmw_wait <= rmw_wait_next;
    rmw_write <= rmw_write_next;
    seed_pending <= seed_pending_next;
    seed_pending_bank[0] <= seed_pending_bank_next[0];
    seed_pending_bank[1] <= seed_pending_bank_next[1];
  end

  // RULES

  always @(posedge clk) begin
    if (rst_n && !control_enable) begin
      assert ({rmw_wait_next, rmw_write_next, seed_pending_next, bank_issued_next,
               seed_pending_bank_next[0], seed_pending_bank_next[1]}
              == {rmw_wait, rmw_write, seed_pending, bank_issued,
                  seed_pending_bank[0], seed_pending_bank[1]});
    end
  end

endmodule
