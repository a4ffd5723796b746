module norfork_gate #(
  parameter int EPOCH_BITS = 3
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                test_enable,
  input  logic                                in_valid,
  input  logic [13:0]                         in_z,
  input  logic [15:0]                         in_h,
  input  logic [EPOCH_BITS-1:0]               in_epoch,
  input  logic [norfork_pkg::COEFS-1:0][15:0] coef_q,
  input  logic [15:0]                         gate_mm,
  output logic                                out_valid,
  output logic [3:0]                          out_segment,
  output logic [31:0]                         out_sample,
  output logic [EPOCH_BITS-1:0]               out_epoch
);

  localparam int DEPTH = 6;

  // sample valids
  logic [DEPTH-1:0] line_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < DEPTH; k++) begin
        line_valid[k] <= 1'b0;
      end
    end else begin
      line_valid[0] <= in_valid;
      for (int k = 1; k < DEPTH; k++) begin
        line_valid[k] <= line_valid[k-1];
      end
    end
  end

  // stage k holds its data k cycles after the input, on a clock that opens
  // with the valid it takes. the data holds between samples, which is safe
  // while every consumer down to the bank writer is qualified by that valid
  logic [7:1] stage_load;
  logic [7:1] stage_clk;
  logic       within_gate;

  assign stage_load = {line_valid[5] & within_gate, line_valid[4:0], in_valid};

  norfork_group_gate u_cg_stage1 (
    .clk         (clk),
    .load        (stage_load[1]),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (stage_clk[1])
  );

  norfork_group_gate u_cg_stage2 (
    .clk         (clk),
    .load        (stage_load[2]),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (stage_clk[2])
  );

  norfork_group_gate u_cg_stage3 (
    .clk         (clk),
    .load        (stage_load[3]),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (stage_clk[3])
  );

  norfork_group_gate u_cg_stage4 (
    .clk         (clk),
    .load        (stage_load[4]),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (stage_clk[4])
  );

  norfork_group_gate u_cg_stage5 (
    .clk         (clk),
    .load        (stage_load[5]),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (stage_clk[5])
  );

  norfork_group_gate u_cg_stage6 (
    .clk         (clk),
    .load        (stage_load[6]),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (stage_clk[6])
  );

  norfork_group_gate u_cg_stage7 (
    .clk         (clk),
    .load        (stage_load[7]),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (stage_clk[7])
  );

  // basis, three cycles on one clock, so its gate opens while any of its
  // stages takes a valid sample
  logic [14:0] basis [4];
  logic        basis_clk;

  norfork_group_gate u_cg_basis (
    .clk         (clk),
    .load        (in_valid | line_valid[0] | line_valid[1]),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (basis_clk)
  );

  norfork_basis u_basis (
    .clk    (basis_clk),
    .in_u   (in_z[9:2]),
    .out_b0 (basis[0]),
    .out_b1 (basis[1]),
    .out_b2 (basis[2]),
    .out_b3 (basis[3])
  );

  // sample delay line
  // packed, since each stage has a clock of its own and an unpacked array
  // written under several clocks reads as a memory
  logic [DEPTH-1:0][13:0]           line_z;
  logic [DEPTH-1:0][15:0]           line_h;
  logic [DEPTH-1:0][EPOCH_BITS-1:0] line_epoch;

  always_ff @(posedge stage_clk[1]) begin
    line_z[0]     <= in_z;
    line_h[0]     <= in_h;
    line_epoch[0] <= in_epoch;
  end

  for (genvar k = 1; k < DEPTH; k++) begin : g_line
    always_ff @(posedge stage_clk[k+1]) begin
      line_z[k]     <= line_z[k-1];
      line_h[k]     <= line_h[k-1];
      line_epoch[k] <= line_epoch[k-1];
    end
  end

  // coefficient window, ready with the basis
  logic [3:0]         window_segment;
  logic signed [15:0] window [4];

  assign window_segment = line_z[1][13:10];

  always_ff @(posedge stage_clk[3]) begin
    for (int j = 0; j < 4; j++) begin
      window[j] <= coef_q[5'(window_segment) + 5'(j)];
    end
  end

  // products in two halves of the basis
  logic signed [23:0] product_lo [4];
  logic signed [22:0] product_hi [4];

  always_ff @(posedge stage_clk[4]) begin
    for (int j = 0; j < 4; j++) begin
      product_lo[j] <= window[j] * $signed({1'b0, basis[j][7:0]});
      product_hi[j] <= window[j] * $signed({1'b0, basis[j][14:8]});
    end
  end

  // profile sum
  logic signed [32:0] sum_next;
  logic signed [17:0] profile;

  always_comb begin
    sum_next = 33'sd0;
    for (int j = 0; j < 4; j++) begin
      sum_next = sum_next + (33'(product_hi[j]) <<< 8) + 33'(product_lo[j]);
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    profile <= sum_next[32:15];
  end

  // residual
  logic signed [17:0] residual;

  always_ff @(posedge stage_clk[6]) begin
    residual <= 18'($signed(line_h[4])) - profile;
  end

  // gate test
  assign within_gate = (residual <= $signed({2'b00, gate_mm})) & (residual >= -$signed({2'b00, gate_mm}));

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= line_valid[5] & within_gate;
    end
  end

  logic [15:0] out_h;
  logic [13:0] out_z;

  always_ff @(posedge stage_clk[7]) begin
    out_h     <= line_h[5];
    out_z     <= line_z[5];
    out_epoch <= line_epoch[5];
  end

  assign out_segment = out_z[13:10];
  assign out_sample  = {out_h, 2'b00, out_z};

endmodule
