module norfork_rpt #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         bus_in_valid,
  input  logic [255:0] bus_in_data,
  input  logic [1:0]   bus_in_pair,
  input  logic [10:0]  bus_in_row,
  input  logic [7:0]   bus_in_frame,
  input  logic         bus_in_sol,
  input  logic         bus_in_eof,
  output logic         bus_out_valid,
  output logic [255:0] bus_out_data,
  output logic [1:0]   bus_out_pair,
  output logic [10:0]  bus_out_row,
  output logic [7:0]   bus_out_frame,
  output logic         bus_out_sol,
  output logic         bus_out_eof,

  input  logic         ring_in_valid,
  input  logic         ring_in_last,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_last,
  output logic [7:0]   ring_out_data,

  output logic         prof_valid,
  output logic         prof_last,
  output logic [31:0]  prof_data,
  input  logic         prof_ready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import norfork_pkg::*;

  localparam int BANKS_PER_LANE = SEGMENTS / LANES;

  // chains are stitched after placement
  assign scan_out = 16'h0000;

  // resets
  logic rst_clk;
  logic rst_ring;

  norfork_reset_sync u_rst_clk (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (rst_clk)
  );

  norfork_reset_sync u_rst_ring (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_out  (rst_ring)
  );

  // pixel bus
  logic         north_valid;
  logic [255:0] north_data;
  logic [1:0]   north_pair;
  logic [10:0]  north_row;
  logic [7:0]   north_frame;
  logic         north_sol;
  logic         north_eof;

  norfork_bus_pipe u_bus (
    .clk           (clk),
    .rst           (rst_clk),
    .bus_in_valid  (bus_in_valid),
    .bus_in_data   (bus_in_data),
    .bus_in_pair   (bus_in_pair),
    .bus_in_row    (bus_in_row),
    .bus_in_frame  (bus_in_frame),
    .bus_in_sol    (bus_in_sol),
    .bus_in_eof    (bus_in_eof),
    .bus_out_valid (bus_out_valid),
    .bus_out_data  (bus_out_data),
    .bus_out_pair  (bus_out_pair),
    .bus_out_row   (bus_out_row),
    .bus_out_frame (bus_out_frame),
    .bus_out_sol   (bus_out_sol),
    .bus_out_eof   (bus_out_eof),
    .north_valid   (north_valid),
    .north_data    (north_data),
    .north_pair    (north_pair),
    .north_row     (north_row),
    .north_frame   (north_frame),
    .north_sol     (north_sol),
    .north_eof     (north_eof)
  );

  // register ring and configuration
  cfg_t        committed_cfg;
  cfg_t        cfg;
  logic        cfg_valid;
  logic        cfg_req;
  logic        cfg_ack;
  logic        ego_req;
  logic        ego_ack;
  logic [15:0] committed_ego;
  logic [15:0] ego_dist;
  logic        reload_req;
  logic        load_allowed;
  logic        intake_close;

  norfork_ring_node #(
    .LANES (LANES)
  ) u_ring (
    .ring_clk       (ring_clk),
    .rst            (rst_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_last   (ring_in_last),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_last  (ring_out_last),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .committed_cfg  (committed_cfg),
    .ego_req        (ego_req),
    .ego_ack        (ego_ack),
    .committed_ego  (committed_ego),
    .reload_req     (reload_req),
    .clk_in_reset   (rst_clk),
    .clk_cfg_valid  (cfg_valid)
  );

  norfork_config u_config (
    .clk           (clk),
    .rst           (rst_clk),
    .test_enable   (scan_en),
    .cfg_req       (cfg_req),
    .committed_cfg (committed_cfg),
    .cfg_ack       (cfg_ack),
    .ego_req       (ego_req),
    .committed_ego (committed_ego),
    .ego_ack       (ego_ack),
    .reload_req    (reload_req),
    .load_allowed  (load_allowed),
    .close         (intake_close),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .ego_dist      (ego_dist)
  );

  // intake
  logic [COEFS-1:0][15:0]     coef_q;
  logic [SEGMENTS-1:0]        wr_en;
  logic [SEGMENTS-1:0][7:0]   wr_addr;
  logic [SEGMENTS-1:0][63:0]  wr_data;
  logic [SEGMENTS-1:0][9:0]   fill;
  logic                       solver_clk_en;
  logic                       init_start;
  logic                       init_done;
  logic                       fit_start;
  logic                       fit_done;
  logic                       fit_active;
  logic [7:0]                 fit_frame;
  logic [13:0]                stored_total;
  logic [15:0]                dropped_total;
  logic                       beat_dropped;

  norfork_intake u_intake (
    .clk           (clk),
    .rst           (rst_clk),
    .test_enable   (scan_en),
    .north_valid   (north_valid),
    .north_data    (north_data),
    .north_pair    (north_pair),
    .north_row     (north_row),
    .north_frame   (north_frame),
    .north_sol     (north_sol),
    .north_eof     (north_eof),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .coef_q        (coef_q),
    .bank_wr_en    (wr_en),
    .bank_wr_addr  (wr_addr),
    .bank_wr_data  (wr_data),
    .fill          (fill),
    .solver_clk_en (solver_clk_en),
    .init_start    (init_start),
    .init_done     (init_done),
    .fit_start     (fit_start),
    .fit_done      (fit_done),
    .fit_active    (fit_active),
    .load_allowed  (load_allowed),
    .close         (intake_close),
    .fit_frame     (fit_frame),
    .stored_total  (stored_total),
    .dropped_total (dropped_total),
    .beat_dropped  (beat_dropped)
  );

  // sample banks, written by the intake and read by the lanes during a fit
  logic [SEGMENTS-1:0]       rd_en;
  logic [SEGMENTS-1:0][7:0]  rd_addr;
  logic [SEGMENTS-1:0][63:0] rd_data;

  for (genvar b = 0; b < SEGMENTS; b++) begin : u_bank
    logic       port_en;
    logic       port_we;
    logic [7:0] port_addr;

    assign port_en   = fit_active ? rd_en[b] : wr_en[b];
    assign port_we   = ~fit_active & wr_en[b];
    assign port_addr = fit_active ? rd_addr[b] : wr_addr[b];

    norfork_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (port_en),
      .we      (port_we),
      .addr    (port_addr),
      .wdata   (wr_data[b]),
      .rdata   (rd_data[b])
    );
  end

  // fit lanes, gated while samples collect
  logic                   lane_clk_en;
  logic                   lane_clk;
  logic                   pass_start;
  logic [LANES-1:0]       pass_done;
  logic                   lanes_done;
  logic [LANES-1:0]       mw_valid;
  logic [LANES-1:0][7:0]  mw_addr;
  logic [LANES-1:0][47:0] mw_data;
  logic [LANES-1:0]       mw_grant;

  norfork_clock_gate u_lane_cg (
    .clk         (clk),
    .enable      (lane_clk_en | rst_clk),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  assign lanes_done = &pass_done;

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    norfork_fit_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_fit (
      .clk          (lane_clk),
      .rst          (rst_clk),
      .pass_start   (pass_start),
      .pass_done    (pass_done[l]),
      .coef_q       (coef_q),
      .tukey_c      (cfg.tukey_c),
      .tukey_inv    (cfg.tukey_inv),
      .fill         (fill[l*BANKS_PER_LANE +: BANKS_PER_LANE]),
      .bank_rd_en   (rd_en[l*BANKS_PER_LANE +: BANKS_PER_LANE]),
      .bank_rd_addr (rd_addr[l*BANKS_PER_LANE +: BANKS_PER_LANE]),
      .bank_rd_data (rd_data[l*BANKS_PER_LANE +: BANKS_PER_LANE]),
      .mw_valid     (mw_valid[l]),
      .mw_addr      (mw_addr[l]),
      .mw_data      (mw_data[l]),
      .mw_grant     (mw_grant[l])
    );
  end

  // moment store
  logic        ms_en;
  logic        ms_we;
  logic [7:0]  ms_addr;
  logic [63:0] ms_wdata;
  logic [63:0] ms_rdata;

  norfork_moment_store #(
    .LANES (LANES)
  ) u_moment_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst        (rst_clk),
    .lane_valid (mw_valid),
    .lane_addr  (mw_addr),
    .lane_data  (mw_data),
    .lane_grant (mw_grant),
    .sol_en     (ms_en),
    .sol_we     (ms_we),
    .sol_addr   (ms_addr),
    .sol_wdata  (ms_wdata),
    .sol_rdata  (ms_rdata)
  );

  // solver, gated while samples collect
  logic        solver_clk;
  logic        emit_free;
  logic        emit_we;
  logic [4:0]  emit_index;
  logic [31:0] emit_wdata;
  logic        emit_commit;
  logic [2:0]  emit_passes;
  logic        emit_converged;
  logic        emit_rejected;
  logic        emit_drop;

  norfork_clock_gate u_solver_cg (
    .clk         (clk),
    .enable      (solver_clk_en | rst_clk),
    .test_enable (scan_en),
    .gclk        (solver_clk)
  );

  norfork_solver u_solver (
    .clk            (solver_clk),
    .scan_en        (scan_en),
    .rst            (rst_clk),
    .init_start     (init_start),
    .init_done      (init_done),
    .fit_start      (fit_start),
    .fit_done       (fit_done),
    .meas_prec      (cfg.meas_prec),
    .pivot_floor    (cfg.pivot_floor),
    .conv_thresh    (cfg.conv_thresh),
    .proc_var       (cfg.proc_var),
    .init_mean      (cfg.init_mean),
    .init_var       (cfg.init_var),
    .ego_dist       (ego_dist),
    .lane_clk_en    (lane_clk_en),
    .pass_start     (pass_start),
    .lanes_done     (lanes_done),
    .ms_en          (ms_en),
    .ms_we          (ms_we),
    .ms_addr        (ms_addr),
    .ms_wdata       (ms_wdata),
    .ms_rdata       (ms_rdata),
    .coef_q         (coef_q),
    .emit_free      (emit_free),
    .emit_we        (emit_we),
    .emit_index     (emit_index),
    .emit_wdata     (emit_wdata),
    .emit_commit    (emit_commit),
    .emit_passes    (emit_passes),
    .emit_converged (emit_converged),
    .emit_rejected  (emit_rejected),
    .emit_drop      (emit_drop)
  );

  // profile stream
  norfork_emitter u_emitter (
    .clk            (clk),
    .rst            (rst_clk),
    .test_enable    (scan_en),
    .emit_free      (emit_free),
    .emit_we        (emit_we),
    .emit_index     (emit_index),
    .emit_wdata     (emit_wdata),
    .emit_commit    (emit_commit),
    .emit_passes    (emit_passes),
    .emit_converged (emit_converged),
    .emit_rejected  (emit_rejected),
    .emit_drop      (emit_drop),
    .fit_frame      (fit_frame),
    .pair_id        (cfg.pair_id),
    .stored_total   (stored_total),
    .dropped_total  (dropped_total),
    .beat_dropped   (beat_dropped),
    .prof_valid     (prof_valid),
    .prof_last      (prof_last),
    .prof_data      (prof_data),
    .prof_ready     (prof_ready)
  );

endmodule
