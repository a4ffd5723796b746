module norfork_config
  import norfork_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        cfg_req,
  input  cfg_t        committed_cfg,
  output logic        cfg_ack,
  input  logic        ego_req,
  input  logic [15:0] committed_ego,
  output logic        ego_ack,
  output logic        reload_req,

  input  logic        load_allowed,
  input  logic        close,

  output cfg_t        cfg,
  output logic        cfg_valid,
  output logic [15:0] ego_dist
);

  // crossings from the ring domain
  logic cfg_req_sync;
  logic ego_req_sync;

  norfork_sync u_sync_cfg_req (
    .clk (clk),
    .rst (rst),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  norfork_sync u_sync_ego_req (
    .clk (clk),
    .rst (rst),
    .d   (ego_req),
    .q   (ego_req_sync)
  );

  // configuration load
  logic load;
  logic cfg_clk;

  assign load = cfg_req_sync & ~cfg_ack & load_allowed;

  // the committed set is held still by the ring domain from before the
  // request rises until the acknowledge is seen, so it is sampled here
  // without a synchronizer.
  norfork_group_gate u_cg_config (
    .clk         (clk),
    .load        (load),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg <= committed_cfg;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else if (load) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid  <= 1'b0;
      reload_req <= 1'b1;
    end else if (load) begin
      cfg_valid  <= 1'b1;
      reload_req <= 1'b0;
    end
  end

  // ego motion
  logic        ego_take;
  logic [15:0] next_ego;
  logic        next_ego_clk;
  logic        ego_dist_clk;

  assign ego_take = ego_req_sync & ~ego_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      ego_ack <= 1'b0;
    end else if (ego_take) begin
      ego_ack <= 1'b1;
    end else if (!ego_req_sync) begin
      ego_ack <= 1'b0;
    end
  end

  // both ego registers start from 0 after a clk reset, because the
  // prediction reads ego_dist after every fit and an ego commit need not
  // come before the first one.
  norfork_group_gate u_cg_next_ego (
    .clk         (clk),
    .load        (ego_take),
    .clear       (rst),
    .test_enable (test_enable),
    .gclk        (next_ego_clk)
  );

  always_ff @(posedge next_ego_clk) begin
    if (rst) begin
      next_ego <= 16'd0;
    end else begin
      next_ego <= committed_ego;
    end
  end

  norfork_group_gate u_cg_ego_dist (
    .clk         (clk),
    .load        (close),
    .clear       (rst),
    .test_enable (test_enable),
    .gclk        (ego_dist_clk)
  );

  always_ff @(posedge ego_dist_clk) begin
    if (rst) begin
      ego_dist <= 16'd0;
    end else begin
      ego_dist <= next_ego;
    end
  end

endmodule
