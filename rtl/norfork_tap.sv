module norfork_tap #(
  parameter int EPOCH_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  north_valid,
  input  logic [255:0]          north_data,
  input  logic [1:0]            north_pair,
  input  logic [10:0]           north_row,
  input  logic [7:0]            north_frame,
  input  logic                  north_sol,
  input  logic                  north_eof,
  input  norfork_pkg::cfg_t     cfg,
  input  logic                  enabled,
  input  logic                  armed,
  input  logic                  collecting,
  output logic                  start,
  output logic                  close,
  output logic                  collect_begin,
  output logic [EPOCH_BITS-1:0] epoch,
  output logic                  out_valid,
  output logic [15:0]           out_disp,
  output logic [10:0]           out_row,
  output logic [EPOCH_BITS-1:0] out_epoch,
  output logic [7:0]            fit_frame,
  output logic                  beat_dropped
);

  // own beats
  logic [3:0] held;
  logic       own;
  logic       busy;
  logic       accept;
  logic       too_close;

  assign own       = enabled & north_valid & (north_pair == cfg.pair_id);
  assign busy      = held[1];
  assign accept    = own & ~busy;
  assign too_close = own & busy;

  // reference frame, start and restart
  logic [7:0] frame_ref;
  logic       has_ref;
  logic       frame_new;
  logic       first_seen;
  logic       restart;
  logic       beat_collect;

  assign frame_new    = north_frame != frame_ref;
  assign first_seen   = accept & armed & ~has_ref;
  assign start        = accept & armed & has_ref & frame_new;
  assign restart      = accept & collecting & frame_new;
  assign beat_collect = start | (accept & collecting);

  always_ff @(posedge clk) begin
    if (rst) begin
      has_ref <= 1'b0;
    end else if (first_seen) begin
      has_ref <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_seen | start | restart) begin
      frame_ref <= north_frame;
    end
  end

  // the epoch has three bits because up to five restarts, four cycles apart,
  // can pass one sample on its way to the bank writer
  logic [EPOCH_BITS-1:0] epoch_next;

  assign epoch_next = restart ? epoch + 1'b1 : epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= '0;
    end else begin
      epoch <= epoch_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      collect_begin <= 1'b0;
    end else begin
      collect_begin <= start | restart;
    end
  end

  // own beats in the row, held at 256 so that a long row never matches
  logic [8:0] row_count;
  logic [8:0] row_count_next;

  always_comb begin
    if (north_sol) begin
      row_count_next = 9'd1;
    end else if (row_count[8]) begin
      row_count_next = row_count;
    end else begin
      row_count_next = row_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_count <= 9'd0;
    end else if (accept) begin
      row_count <= row_count_next;
    end
  end

  // closing conditions
  logic last_row;
  logic past_band;
  logic row_full;
  logic in_band;

  assign last_row  = north_row == cfg.band_last;
  assign past_band = north_row > cfg.band_last;
  assign row_full  = row_count_next == {1'b0, cfg.beats_per_row};
  assign in_band   = (north_row >= cfg.band_first) & ~past_band;
  assign close     = beat_collect & (north_eof | past_band | (last_row & row_full));

  // dropped beats of the frame
  logic drop_seen;

  always_ff @(posedge clk) begin
    if (rst | start | restart) begin
      drop_seen <= 1'b0;
    end else if (too_close & collecting) begin
      drop_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      fit_frame    <= north_frame;
      beat_dropped <= drop_seen & ~(start | restart);
    end
  end

  // serializer of pixels 0, 2, 4 and 6
  logic [23:0]           pixel [4];
  logic                  beat_pass;
  logic [10:0]           beat_row;
  logic [EPOCH_BITS-1:0] beat_epoch;
  logic                  serializer_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 4'b0000;
    end else if (accept) begin
      held <= 4'b1111;
    end else begin
      held <= {1'b0, held[3:1]};
    end
  end

  // the gate closes once pixel 6 is in pixel[0], since later shifts would
  // only copy it again. the beat fields keep their accept enable, because
  // they must hold while the pixels shift
  norfork_group_gate u_cg_serializer (
    .clk         (clk),
    .load        (accept | busy),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (serializer_clk)
  );

  always_ff @(posedge serializer_clk) begin
    if (accept) begin
      for (int k = 0; k < 4; k++) begin
        pixel[k] <= north_data[64*k +: 24];
      end
      beat_pass  <= beat_collect & in_band;
      beat_row   <= north_row;
      beat_epoch <= epoch_next;
    end else begin
      for (int k = 0; k < 3; k++) begin
        pixel[k] <= pixel[k+1];
      end
    end
  end

  // pixel checks
  logic [15:0] disp;
  logic [7:0]  confidence;
  logic        pixel_ok;

  assign disp       = pixel[0][15:0];
  assign confidence = pixel[0][23:16];
  assign pixel_ok   = held[0] & beat_pass & (confidence >= cfg.conf_min) & (disp >= cfg.disp_min) & (disp <= cfg.disp_max) & (disp != 16'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pixel_ok;
    end
  end

  // pixel out, loaded only with its valid
  logic pixel_clk;

  norfork_group_gate u_cg_pixel (
    .clk         (clk),
    .load        (pixel_ok),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    out_disp  <= disp;
    out_row   <= beat_row;
    out_epoch <= beat_epoch;
  end

endmodule
