module norfork_moment_mult #(
  parameter int B_WIDTH  = 15,
  parameter bit B_SIGNED = 1'b0
) (
  input  logic               clk,
  input  logic [22:0]        in_g,
  input  logic [B_WIDTH-1:0] in_b,
  output logic [47:0]        out_low,
  output logic [47:0]        out_high
);

  localparam int HIGH_WIDTH = B_WIDTH - 8;

  // partial products of the low byte and the upper bits of in_b
  logic [30:0]            low_product;
  logic [22+HIGH_WIDTH:0] high_product;

  always_ff @(posedge clk) begin
    low_product <= in_g * in_b[7:0];
  end

  assign out_low = {17'd0, low_product};

  if (B_SIGNED) begin : g_signed
    logic signed [23:0]            g_ext;
    logic signed [HIGH_WIDTH-1:0]  b_high;
    logic signed [23+HIGH_WIDTH:0] high_full;

    assign g_ext     = $signed({1'b0, in_g});
    assign b_high    = $signed(in_b[B_WIDTH-1:8]);
    assign high_full = g_ext * b_high;

    always_ff @(posedge clk) begin
      high_product <= high_full[22+HIGH_WIDTH:0];
    end

    assign out_high = {{(17-HIGH_WIDTH){high_product[22+HIGH_WIDTH]}}, high_product, 8'd0};
  end else begin : g_unsigned
    always_ff @(posedge clk) begin
      high_product <= in_g * in_b[B_WIDTH-1:8];
    end

    assign out_high = {{(17-HIGH_WIDTH){1'b0}}, high_product, 8'd0};
  end

endmodule
