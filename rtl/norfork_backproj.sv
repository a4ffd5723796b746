module norfork_backproj #(
  parameter int EPOCH_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  in_valid,
  input  logic [15:0]           in_disp,
  input  logic [10:0]           in_row,
  input  logic [EPOCH_BITS-1:0] in_epoch,
  input  logic [15:0]           focal_baseline,
  input  logic [15:0]           baseline_mm,
  input  logic [10:0]           horizon_row,
  input  logic [15:0]           cam_height_mm,
  output logic                  out_valid,
  output logic [13:0]           out_z,
  output logic [15:0]           out_h,
  output logic [EPOCH_BITS-1:0] out_epoch
);

  // stage 1: normalize the disparity, row offset
  logic [3:0]  lead;
  logic [15:0] norm;
  logic [11:0] row_offset;

  always_comb begin
    lead = 4'd15;
    for (int b = 0; b < 16; b++) begin
      if (in_disp[b]) begin
        lead = 4'(15 - b);
      end
    end
  end

  assign norm       = in_disp << lead;
  assign row_offset = {1'b0, in_row} - {1'b0, horizon_row};

  logic                  s1_valid;
  logic [EPOCH_BITS-1:0] s1_epoch;
  logic [3:0]            s1_lead;
  logic [14:0]           s1_norm;
  logic [11:0]           s1_dv;
  logic                  s1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  // each stage's data loads only with its valid and holds between samples,
  // which is safe while every consumer down to the gate is qualified by that
  // valid
  norfork_group_gate u_cg_stage1 (
    .clk         (clk),
    .load        (in_valid),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_epoch <= in_epoch;
    s1_lead  <= lead;
    s1_norm  <= norm[14:0];
    s1_dv    <= row_offset;
  end

  // stage 2: table, t squared, dv times baseline in two halves
  logic [16:0] table_a0;
  logic [10:0] table_a1;
  logic [5:0]  table_a2;

  norfork_recip u_recip (
    .in_index (s1_norm[14:10]),
    .out_a0   (table_a0),
    .out_a1   (table_a1),
    .out_a2   (table_a2)
  );

  logic                  s2_valid;
  logic [EPOCH_BITS-1:0] s2_epoch;
  logic [3:0]            s2_lead;
  logic [16:0]           s2_a0;
  logic [10:0]           s2_a1;
  logic [5:0]            s2_a2;
  logic [9:0]            s2_t;
  logic [19:0]           t_square;
  logic [18:0]           s2_t2;
  logic signed [19:0]    s2_dvb_lo;
  logic signed [19:0]    s2_dvb_hi;
  logic                  s2_clk;

  // bit 1 of a square is always 0
  assign t_square = s1_norm[9:0] * s1_norm[9:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  norfork_group_gate u_cg_stage2 (
    .clk         (clk),
    .load        (s1_valid),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_epoch  <= s1_epoch;
    s2_lead   <= s1_lead;
    s2_a0     <= table_a0;
    s2_a1     <= table_a1;
    s2_a2     <= table_a2;
    s2_t      <= s1_norm[9:0];
    s2_t2     <= {t_square[19:2], t_square[0]};
    s2_dvb_lo <= $signed(s1_dv) * $signed({1'b0, baseline_mm[7:0]});
    s2_dvb_hi <= $signed(s1_dv) * $signed({1'b0, baseline_mm[15:8]});
  end

  // stage 3: polynomial terms, dv times baseline
  logic                  s3_valid;
  logic [EPOCH_BITS-1:0] s3_epoch;
  logic [3:0]            s3_lead;
  logic [16:0]           s3_a0;
  logic [20:0]           a1t;
  logic [25:0]           a2t2;
  logic [10:0]           s3_a1t;
  logic [5:0]            s3_a2t2;
  logic signed [27:0]    s3_dvb;
  logic                  s3_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  assign a1t  = s2_a1 * s2_t;
  assign a2t2 = s2_a2 * {s2_t2[18:1], 1'b0, s2_t2[0]};

  norfork_group_gate u_cg_stage3 (
    .clk         (clk),
    .load        (s2_valid),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_epoch <= s2_epoch;
    s3_lead  <= s2_lead;
    s3_a0    <= s2_a0;
    s3_a1t   <= a1t[20:10];
    s3_a2t2  <= a2t2[25:20];
    s3_dvb   <= (28'(s2_dvb_hi) <<< 8) + 28'(s2_dvb_lo);
  end

  // stage 4: reciprocal with clamp
  logic [16:0] recip_raw;
  logic [15:0] recip;

  assign recip_raw = s3_a0 - 17'(s3_a1t) + 17'(s3_a2t2);
  assign recip     = recip_raw[16] ? 16'hFFFF : recip_raw[15:0];

  logic                  s4_valid;
  logic [EPOCH_BITS-1:0] s4_epoch;
  logic [3:0]            s4_lead;
  logic [15:0]           s4_recip;
  logic signed [27:0]    s4_dvb;
  logic                  s4_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  norfork_group_gate u_cg_stage4 (
    .clk         (clk),
    .load        (s3_valid),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_epoch <= s3_epoch;
    s4_lead  <= s3_lead;
    s4_recip <= recip;
    s4_dvb   <= s3_dvb;
  end

  // stage 5: partial products on each byte of the reciprocal
  logic [23:0]        zp_lo;
  logic signed [35:0] yp_lo;

  assign zp_lo = focal_baseline * s4_recip[7:0];
  assign yp_lo = s4_dvb * $signed({1'b0, s4_recip[7:0]});

  logic                  s5_valid;
  logic [EPOCH_BITS-1:0] s5_epoch;
  logic [3:0]            s5_lead;
  logic [15:0]           s5_zp_lo;
  logic [23:0]           s5_zp_hi;
  logic signed [27:0]    s5_yp_lo;
  logic signed [35:0]    s5_yp_hi;
  logic                  s5_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  norfork_group_gate u_cg_stage5 (
    .clk         (clk),
    .load        (s4_valid),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_epoch <= s4_epoch;
    s5_lead  <= s4_lead;
    s5_zp_lo <= zp_lo[23:8];
    s5_zp_hi <= focal_baseline * s4_recip[15:8];
    s5_yp_lo <= yp_lo[35:8];
    s5_yp_hi <= s4_dvb * $signed({1'b0, s4_recip[15:8]});
  end

  // stage 6: products, less the low byte that no shift keeps
  logic                  s6_valid;
  logic [EPOCH_BITS-1:0] s6_epoch;
  logic [3:0]            s6_lead;
  logic [23:0]           s6_zp;
  logic signed [35:0]    s6_yp;
  logic                  s6_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  norfork_group_gate u_cg_stage6 (
    .clk         (clk),
    .load        (s5_valid),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_epoch <= s5_epoch;
    s6_lead  <= s5_lead;
    s6_zp    <= s5_zp_hi + 24'(s5_zp_lo);
    s6_yp    <= s5_yp_hi + 36'(s5_yp_lo);
  end

  // stage 7: scale by 2^(l-23) and 2^(l-27)
  // no clamp of z at 65535 is built, because every sample that it would
  // change lies beyond 64 m and is dropped here
  logic [3:0]         scale;
  logic [23:0]        z_wide;
  logic signed [31:0] y_wide;
  logic signed [35:0] y_shifted;
  logic               z_in_range;

  assign scale      = ~s6_lead;
  assign z_wide     = s6_zp >> scale;
  assign y_shifted  = s6_yp >>> (5'd4 + 5'(scale));
  assign y_wide     = y_shifted[31:0];
  assign z_in_range = z_wide[23:14] == 10'd0;

  logic                  s7_valid;
  logic [EPOCH_BITS-1:0] s7_epoch;
  logic [13:0]           s7_z;
  logic signed [31:0]    s7_y;
  logic                  s7_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid & z_in_range;
    end
  end

  norfork_group_gate u_cg_stage7 (
    .clk         (clk),
    .load        (s6_valid & z_in_range),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_epoch <= s6_epoch;
    s7_z     <= z_wide[13:0];
    s7_y     <= y_wide;
  end

  // stage 8: height with saturation
  logic signed [32:0] height;
  logic               height_high;
  logic               height_low;
  logic               out_clk;

  assign height      = 33'($signed(cam_height_mm)) - 33'(s7_y);
  assign height_high = ~height[32] & (height[31:15] != 17'h00000);
  assign height_low  = height[32] & (height[31:15] != 17'h1FFFF);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s7_valid;
    end
  end

  norfork_group_gate u_cg_stage8 (
    .clk         (clk),
    .load        (s7_valid),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_epoch <= s7_epoch;
    out_z     <= s7_z;
    if (height_high) begin
      out_h <= 16'h7FFF;
    end else if (height_low) begin
      out_h <= 16'h8000;
    end else begin
      out_h <= height[15:0];
    end
  end

endmodule
