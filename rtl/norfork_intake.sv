module norfork_intake (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   test_enable,
  input  logic                                   north_valid,
  input  logic [255:0]                           north_data,
  input  logic [1:0]                             north_pair,
  input  logic [10:0]                            north_row,
  input  logic [7:0]                             north_frame,
  input  logic                                   north_sol,
  input  logic                                   north_eof,
  input  norfork_pkg::cfg_t                      cfg,
  input  logic                                   cfg_valid,
  input  logic [norfork_pkg::COEFS-1:0][15:0]    coef_q,
  output logic [norfork_pkg::SEGMENTS-1:0]       bank_wr_en,
  output logic [norfork_pkg::SEGMENTS-1:0][7:0]  bank_wr_addr,
  output logic [norfork_pkg::SEGMENTS-1:0][63:0] bank_wr_data,
  output logic [norfork_pkg::SEGMENTS-1:0][9:0]  fill,
  output logic                                   solver_clk_en,
  output logic                                   init_start,
  input  logic                                   init_done,
  output logic                                   fit_start,
  input  logic                                   fit_done,
  output logic                                   fit_active,
  output logic                                   load_allowed,
  output logic                                   close,
  output logic [7:0]                             fit_frame,
  output logic [13:0]                            stored_total,
  output logic [15:0]                            dropped_total,
  output logic                                   beat_dropped
);

  localparam int EPOCH_BITS = 3;

  // the flush comes one cycle after the last pixel of the closing beat reaches
  // the bank writer, past the tap (five cycles), back-projection (eight) and
  // the gate (seven). change it with any latency of these units
  localparam int FLUSH_CYCLE = 20;

  // local reset
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // sequencing
  logic enabled;
  logic armed;
  logic collecting;
  logic start;
  logic beat_close;
  logic flush_next;

  norfork_frame_ctrl #(
    .FLUSH_CYCLE (FLUSH_CYCLE)
  ) u_frame_ctrl (
    .clk           (clk),
    .rst           (rst_local),
    .cfg_valid     (cfg_valid),
    .start         (start),
    .close         (beat_close),
    .init_done     (init_done),
    .fit_done      (fit_done),
    .enabled       (enabled),
    .armed         (armed),
    .collecting    (collecting),
    .flush_next    (flush_next),
    .solver_clk_en (solver_clk_en),
    .init_start    (init_start),
    .fit_start     (fit_start),
    .fit_active    (fit_active),
    .load_allowed  (load_allowed),
    .close_pulse   (close)
  );

  // tap
  logic                  collect_begin;
  logic [EPOCH_BITS-1:0] epoch;
  logic                  pixel_valid;
  logic [15:0]           pixel_disp;
  logic [10:0]           pixel_row;
  logic [EPOCH_BITS-1:0] pixel_epoch;

  norfork_tap #(
    .EPOCH_BITS (EPOCH_BITS)
  ) u_tap (
    .clk           (clk),
    .rst           (rst_local),
    .test_enable   (test_enable),
    .north_valid   (north_valid),
    .north_data    (north_data),
    .north_pair    (north_pair),
    .north_row     (north_row),
    .north_frame   (north_frame),
    .north_sol     (north_sol),
    .north_eof     (north_eof),
    .cfg           (cfg),
    .enabled       (enabled),
    .armed         (armed),
    .collecting    (collecting),
    .start         (start),
    .close         (beat_close),
    .collect_begin (collect_begin),
    .epoch         (epoch),
    .out_valid     (pixel_valid),
    .out_disp      (pixel_disp),
    .out_row       (pixel_row),
    .out_epoch     (pixel_epoch),
    .fit_frame     (fit_frame),
    .beat_dropped  (beat_dropped)
  );

  // back-projection
  logic                  sample_valid;
  logic [13:0]           sample_z;
  logic [15:0]           sample_h;
  logic [EPOCH_BITS-1:0] sample_epoch;

  norfork_backproj #(
    .EPOCH_BITS (EPOCH_BITS)
  ) u_backproj (
    .clk            (clk),
    .rst            (rst_local),
    .test_enable    (test_enable),
    .in_valid       (pixel_valid),
    .in_disp        (pixel_disp),
    .in_row         (pixel_row),
    .in_epoch       (pixel_epoch),
    .focal_baseline (cfg.focal_baseline),
    .baseline_mm    (cfg.baseline_mm),
    .horizon_row    (cfg.horizon_row),
    .cam_height_mm  (cfg.cam_height_mm),
    .out_valid      (sample_valid),
    .out_z          (sample_z),
    .out_h          (sample_h),
    .out_epoch      (sample_epoch)
  );

  // gate
  logic                  candidate_valid;
  logic [3:0]            candidate_segment;
  logic [31:0]           candidate_sample;
  logic [EPOCH_BITS-1:0] candidate_epoch;

  norfork_gate #(
    .EPOCH_BITS (EPOCH_BITS)
  ) u_gate (
    .clk         (clk),
    .rst         (rst_local),
    .test_enable (test_enable),
    .in_valid    (sample_valid),
    .in_z        (sample_z),
    .in_h        (sample_h),
    .in_epoch    (sample_epoch),
    .coef_q      (coef_q),
    .gate_mm     (cfg.gate_mm),
    .out_valid   (candidate_valid),
    .out_segment (candidate_segment),
    .out_sample  (candidate_sample),
    .out_epoch   (candidate_epoch)
  );

  // bank writer
  norfork_bank_writer #(
    .EPOCH_BITS (EPOCH_BITS)
  ) u_bank_writer (
    .clk           (clk),
    .rst           (rst_local),
    .test_enable   (test_enable),
    .in_valid      (candidate_valid),
    .in_segment    (candidate_segment),
    .in_sample     (candidate_sample),
    .in_epoch      (candidate_epoch),
    .epoch         (epoch),
    .collect_begin (collect_begin),
    .flush_next    (flush_next),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_data  (bank_wr_data),
    .fill          (fill),
    .stored_total  (stored_total),
    .dropped_total (dropped_total)
  );

endmodule
