// Top of Quayside-LPS with its lanes, stores and control units.
module lps
  import lps_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic         dec_first,
  input  logic [127:0] dec_data,
  output logic         dec_error,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         smp_first,
  input  logic [3:0]   smp_frame,
  input  logic [639:0] smp_data,

  output logic         seed_valid,
  input  logic         seed_ready,
  output logic         seed_first,
  output logic [127:0] seed_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic clk;

  assign clk = clk_core;

  // RESET

  // The raw pin clears only the three port flops. Everything else takes
  // this copy one cycle later.
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Scan chains are stitched after placement.
  assign scan_out = 16'b0;

  // FRAME CONSTANTS

  logic                   frame_accept;
  logic                   frame_reject;
  logic                   frame_active;
  logic [2:0]             frame_channel;
  logic [3:0]             frame_number;
  logic [11:0]            top_width;
  logic [11:0]            top_height;
  logic [6:0]             top_cols;
  logic [6:0]             top_rows;
  logic [RUNGS-1:0][11:0] rung_width;
  logic [RUNGS-1:0][11:0] rung_height;
  logic [RUNGS-1:0][6:0]  rung_cols;
  logic [RUNGS-1:0][6:0]  rung_rows;
  logic [RUNGS-1:0][15:0] rung_ratio;
  logic [RUNGS-1:0][21:0] rung_inv;
  logic [RUNGS-1:0][21:0] rung_q;
  logic [RUNGS-1:0][7:0]  rung_depth_map;
  logic [RUNGS-1:0][15:0] rung_lambda;
  logic [RUNGS-1:0][31:0] rung_rate;
  logic [RUNGS-1:0][10:0] vector_base;
  logic [RUNGS-1:0][8:0]  tree_base;

  // DECISION INPUT

  logic         clear;
  logic         config_ready;
  logic         config_valid;
  logic [127:0] config_data;
  logic         frame_start_ready;
  logic         frame_start_valid;
  logic [127:0] frame_start_data;
  logic         ctu_ready;
  logic         ctu_valid;
  logic         ctu_first;
  logic [127:0] ctu_data;
  logic         dec_error_event;
  logic         dec_abort_event;
  logic         smp_error_event;
  logic         frame_end;

  lps_dec_in u_dec_in (
    .clk               (clk),
    .rst_pin_n         (rst_n),
    .rst_n             (rst_q),
    .scan_en           (scan_en),
    .clear             (clear),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_first         (dec_first),
    .dec_data          (dec_data),
    .config_ready      (config_ready),
    .frame_start_ready (frame_start_ready),
    .frame_active      (frame_active),
    .frame_reject      (frame_reject),
    .top_cols          (top_cols),
    .top_rows          (top_rows),
    .ctu_ready         (ctu_ready),
    .config_valid      (config_valid),
    .config_data       (config_data),
    .frame_start_valid (frame_start_valid),
    .frame_start_data  (frame_start_data),
    .ctu_valid         (ctu_valid),
    .ctu_first         (ctu_first),
    .ctu_data          (ctu_data),
    .error_event       (dec_error_event),
    .abort_event       (dec_abort_event)
  );

  // CONFIGURATION

  lps_cfg u_cfg (
    .clk               (clk),
    .rst_n             (rst_q),
    .scan_en           (scan_en),
    .config_valid      (config_valid),
    .config_data       (config_data),
    .config_ready      (config_ready),
    .frame_start_valid (frame_start_valid),
    .frame_start_data  (frame_start_data),
    .frame_start_ready (frame_start_ready),
    .frame_end         (frame_end),
    .error_event       (dec_error_event | smp_error_event),
    .frame_accept      (frame_accept),
    .frame_reject      (frame_reject),
    .frame_active      (frame_active),
    .dec_error         (dec_error),
    .frame_channel     (frame_channel),
    .frame_number      (frame_number),
    .top_width         (top_width),
    .top_height        (top_height),
    .top_cols          (top_cols),
    .top_rows          (top_rows),
    .rung_width        (rung_width),
    .rung_height       (rung_height),
    .rung_cols         (rung_cols),
    .rung_rows         (rung_rows),
    .rung_ratio        (rung_ratio),
    .rung_inv          (rung_inv),
    .rung_q            (rung_q),
    .rung_depth_map    (rung_depth_map),
    .rung_lambda       (rung_lambda),
    .rung_rate         (rung_rate),
    .vector_base       (vector_base),
    .tree_base         (tree_base)
  );

  // SCALER

  logic [6:0]            top_rows_scaled;
  logic [RUNGS-1:0][6:0] rows_sent;
  logic [6:0]            rows_evaluated_1;
  logic                  scaler_write_req;
  logic [8:0]            scaler_write_addr;
  logic [127:0]          scaler_write_data;
  logic                  scaler_write_grant;
  logic                  vector_write_req;
  logic [10:0]           vector_write_addr;
  logic [1:0]            vector_write_mask;
  logic [127:0]          vector_write_data;
  logic                  vector_write_grant;

  lps_scaler u_scaler (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .clear              (clear),
    .frame_accept       (frame_accept),
    .ctu_valid          (ctu_valid),
    .ctu_first          (ctu_first),
    .ctu_data           (ctu_data),
    .ctu_ready          (ctu_ready),
    .top_width          (top_width),
    .top_height         (top_height),
    .top_cols           (top_cols),
    .top_rows           (top_rows),
    .rung_width         (rung_width),
    .rung_height        (rung_height),
    .rung_cols          (rung_cols),
    .rung_rows          (rung_rows),
    .rung_ratio         (rung_ratio),
    .rung_inv           (rung_inv),
    .vector_base        (vector_base),
    .rows_sent          (rows_sent),
    .rows_evaluated_1   (rows_evaluated_1),
    .top_rows_scaled    (top_rows_scaled),
    .scaler_write_req   (scaler_write_req),
    .scaler_write_addr  (scaler_write_addr),
    .scaler_write_data  (scaler_write_data),
    .scaler_write_grant (scaler_write_grant),
    .vector_write_req   (vector_write_req),
    .vector_write_addr  (vector_write_addr),
    .vector_write_mask  (vector_write_mask),
    .vector_write_data  (vector_write_data),
    .vector_write_grant (vector_write_grant)
  );

  // SATD LANES

  logic                   lane_accept;
  logic                   lane_clear;
  logic [LANES-1:0]       satd_valid;
  logic [LANES-1:0][20:0] satd;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    lps_satd_lane u_lane (
      .clk        (clk),
      .scan_en    (scan_en),
      .clear      (lane_clear),
      .accept     (lane_accept),
      .beat       (smp_data[LANE_BITS * k +: LANE_BITS]),
      .satd_valid (satd_valid[k]),
      .satd       (satd[k])
    );
  end

  // EVALUATOR

  logic         ctu_start;
  logic         ctu_start_ready;
  logic [127:0] ctu_samples;
  logic [7:0]   ctu_depth_map;
  logic [15:0]  ctu_lambda;
  logic [31:0]  ctu_rate;
  logic [8:0]   ctu_tree_addr;
  logic         eval_write_req;
  logic [8:0]   eval_write_addr;
  logic [127:0] eval_write_data;
  logic         eval_write_grant;
  logic         result_valid;
  logic [1:0]   result_candidate;
  logic [31:0]  result_cost;

  lps_evaluator u_evaluator (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .clear            (clear),
    .ctu_start        (ctu_start),
    .ctu_start_ready  (ctu_start_ready),
    .ctu_samples      (ctu_samples),
    .ctu_depth_map    (ctu_depth_map),
    .ctu_lambda       (ctu_lambda),
    .ctu_rate         (ctu_rate),
    .ctu_tree_addr    (ctu_tree_addr),
    .satd_valid       (satd_valid),
    .satd             (satd),
    .tree_write_req   (eval_write_req),
    .tree_write_addr  (eval_write_addr),
    .tree_write_data  (eval_write_data),
    .tree_write_grant (eval_write_grant),
    .result_valid     (result_valid),
    .result_candidate (result_candidate),
    .result_cost      (result_cost)
  );

  // SEQUENCER

  logic         sample_read_req;
  logic [8:0]   sample_read_addr;
  logic         sample_read_grant;
  logic         sample_read_valid;
  logic [127:0] sample_read_data;
  logic         packet_in_progress;
  logic         frame_drained;
  logic         desc_ready;
  logic         desc_valid;
  logic [2:0]   desc_rung;
  logic [5:0]   desc_x;
  logic [5:0]   desc_y;
  logic         desc_first;
  logic         desc_last;
  logic         desc_row_end;
  logic [8:0]   desc_tree_addr;
  logic [10:0]  desc_vector_addr;
  logic [3:0]   desc_column_mask;
  logic [3:0]   desc_row_mask;
  logic         seed_hold;

  lps_sequencer u_sequencer (
    .clk                (clk),
    .rst_pin_n          (rst_n),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .smp_valid          (smp_valid),
    .smp_first          (smp_first),
    .smp_frame          (smp_frame),
    .smp_ready          (smp_ready),
    .lane_accept        (lane_accept),
    .lane_clear         (lane_clear),
    .frame_accept       (frame_accept),
    .frame_number       (frame_number),
    .top_width          (top_width),
    .top_height         (top_height),
    .top_cols           (top_cols),
    .top_rows           (top_rows),
    .rung_width         (rung_width),
    .rung_height        (rung_height),
    .rung_cols          (rung_cols),
    .rung_rows          (rung_rows),
    .rung_inv           (rung_inv),
    .rung_q             (rung_q),
    .rung_depth_map     (rung_depth_map),
    .rung_lambda        (rung_lambda),
    .rung_rate          (rung_rate),
    .vector_base        (vector_base),
    .tree_base          (tree_base),
    .top_rows_scaled    (top_rows_scaled),
    .dec_abort_event    (dec_abort_event),
    .clear              (clear),
    .frame_end          (frame_end),
    .error_event        (smp_error_event),
    .rows_evaluated_1   (rows_evaluated_1),
    .ctu_start_ready    (ctu_start_ready),
    .result_valid       (result_valid),
    .ctu_start          (ctu_start),
    .ctu_samples        (ctu_samples),
    .ctu_depth_map      (ctu_depth_map),
    .ctu_lambda         (ctu_lambda),
    .ctu_rate           (ctu_rate),
    .ctu_tree_addr      (ctu_tree_addr),
    .sample_read_req    (sample_read_req),
    .sample_read_addr   (sample_read_addr),
    .sample_read_grant  (sample_read_grant),
    .sample_read_valid  (sample_read_valid),
    .sample_read_data   (sample_read_data),
    .rows_sent          (rows_sent),
    .packet_in_progress (packet_in_progress),
    .frame_drained      (frame_drained),
    .desc_ready         (desc_ready),
    .desc_valid         (desc_valid),
    .desc_rung          (desc_rung),
    .desc_x             (desc_x),
    .desc_y             (desc_y),
    .desc_first         (desc_first),
    .desc_last          (desc_last),
    .desc_row_end       (desc_row_end),
    .desc_tree_addr     (desc_tree_addr),
    .desc_vector_addr   (desc_vector_addr),
    .desc_column_mask   (desc_column_mask),
    .desc_row_mask      (desc_row_mask),
    .seed_hold          (seed_hold)
  );

  // SEED OUTPUT

  logic         tree_read_req;
  logic [8:0]   tree_read_addr;
  logic         tree_read_grant;
  logic         tree_read_valid;
  logic [127:0] tree_read_data;
  logic         vector_read_req;
  logic [10:0]  vector_read_addr;
  logic         vector_read_grant;
  logic         vector_read_valid;
  logic [127:0] vector_read_data;

  lps_seed_out u_seed_out (
    .clk                (clk),
    .rst_pin_n          (rst_n),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .clear              (clear),
    .hold               (seed_hold),
    .desc_valid         (desc_valid),
    .desc_rung          (desc_rung),
    .desc_x             (desc_x),
    .desc_y             (desc_y),
    .desc_first         (desc_first),
    .desc_last          (desc_last),
    .desc_row_end       (desc_row_end),
    .desc_tree_addr     (desc_tree_addr),
    .desc_vector_addr   (desc_vector_addr),
    .desc_column_mask   (desc_column_mask),
    .desc_row_mask      (desc_row_mask),
    .desc_ready         (desc_ready),
    .result_valid       (result_valid),
    .result_candidate   (result_candidate),
    .result_cost        (result_cost),
    .frame_channel      (frame_channel),
    .frame_number       (frame_number),
    .tree_read_req      (tree_read_req),
    .tree_read_addr     (tree_read_addr),
    .tree_read_grant    (tree_read_grant),
    .tree_read_valid    (tree_read_valid),
    .tree_read_data     (tree_read_data),
    .vector_read_req    (vector_read_req),
    .vector_read_addr   (vector_read_addr),
    .vector_read_grant  (vector_read_grant),
    .vector_read_valid  (vector_read_valid),
    .vector_read_data   (vector_read_data),
    .seed_valid         (seed_valid),
    .seed_ready         (seed_ready),
    .seed_first         (seed_first),
    .seed_data          (seed_data),
    .rows_sent          (rows_sent),
    .packet_in_progress (packet_in_progress),
    .frame_drained      (frame_drained)
  );

  // STORES

  lps_tree_store u_tree_store (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .eval_write_req     (eval_write_req),
    .eval_write_addr    (eval_write_addr),
    .eval_write_data    (eval_write_data),
    .eval_write_grant   (eval_write_grant),
    .seed_read_req      (tree_read_req),
    .seed_read_addr     (tree_read_addr),
    .seed_read_grant    (tree_read_grant),
    .seed_read_valid    (tree_read_valid),
    .seed_read_data     (tree_read_data),
    .sample_read_req    (sample_read_req),
    .sample_read_addr   (sample_read_addr),
    .sample_read_grant  (sample_read_grant),
    .sample_read_valid  (sample_read_valid),
    .sample_read_data   (sample_read_data),
    .scaler_write_req   (scaler_write_req),
    .scaler_write_addr  (scaler_write_addr),
    .scaler_write_data  (scaler_write_data),
    .scaler_write_grant (scaler_write_grant)
  );

  lps_vector_store u_vector_store (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .seed_read_req      (vector_read_req),
    .seed_read_addr     (vector_read_addr),
    .seed_read_grant    (vector_read_grant),
    .seed_read_valid    (vector_read_valid),
    .seed_read_data     (vector_read_data),
    .vector_write_req   (vector_write_req),
    .vector_write_addr  (vector_write_addr),
    .vector_write_mask  (vector_write_mask),
    .vector_write_data  (vector_write_data),
    .vector_write_grant (vector_write_grant)
  );

endmodule
