module norfork_fp_to_int (
  input  logic        clk,
  input  logic [31:0] a,
  output logic [15:0] q
);

  // fixed point with 24 fraction bits for exponents -1 to 14
  logic        beyond;
  logic        below_half;
  logic        nan;
  logic [3:0]  shift;
  logic [38:0] fixed;

  assign nan   = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign beyond   = a[30:23] >= 8'd142;
  assign below_half = a[30:23] < 8'd126;
  assign shift = 4'(a[30:23] - 8'd126);
  assign fixed = {15'd0, 1'b1, a[22:0]} << shift;

  logic        s1_sign;
  logic        s1_beyond;
  logic        s1_zero;
  logic [14:0] s1_whole;
  logic        s1_half;
  logic        s1_sticky;

  always_ff @(posedge clk) begin
    s1_sign   <= a[31];
    s1_beyond    <= beyond & ~nan;
    s1_zero   <= below_half | nan;
    s1_whole  <= fixed[38:24];
    s1_half   <= fixed[23];
    s1_sticky <= fixed[22:0] != 23'd0;
  end

  // floor(x + 1/2), clamped to 16 bits
  logic [15:0] up;
  logic [15:0] magnitude;

  assign up        = {1'b0, s1_whole} + {15'd0, s1_half};
  assign magnitude = {1'b0, s1_whole} + {15'd0, s1_half & s1_sticky};

  always_ff @(posedge clk) begin
    if (s1_zero) begin
      q <= 16'd0;
    end else if (s1_beyond) begin
      q <= s1_sign ? 16'h8000 : 16'h7FFF;
    end else if (s1_sign) begin
      q <= ~magnitude + 16'd1;
    end else begin
      q <= up[15] ? 16'h7FFF : up;
    end
  end

endmodule
