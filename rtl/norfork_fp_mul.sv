module norfork_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // unpack and partial products
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_mant;
  logic [23:0] b_mant;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf  = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign b_inf  = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign a_nan  = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);
  assign a_mant = {1'b1, a[22:0]};
  assign b_mant = {1'b1, b[22:0]};

  logic [29:0] s1_part0;
  logic [29:0] s1_part1;
  logic [29:0] s1_part2;
  logic [29:0] s1_part3;
  logic [9:0]  s1_exp;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_part0 <= a_mant * b_mant[5:0];
    s1_part1 <= a_mant * b_mant[11:6];
    s1_part2 <= a_mant * b_mant[17:12];
    s1_part3 <= a_mant * b_mant[23:18];
    s1_exp   <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    s1_sign  <= a[31] ^ b[31];
    s1_nan   <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    s1_inf   <= a_inf | b_inf;
    s1_zero  <= a_zero | b_zero;
  end

  // product
  logic [47:0] s2_prod;
  logic [9:0]  s2_exp;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;

  always_ff @(posedge clk) begin
    s2_prod <= {18'd0, s1_part0} + {12'd0, s1_part1, 6'd0} + {6'd0, s1_part2, 12'd0} + {s1_part3, 18'd0};
    s2_exp  <= s1_exp;
    s2_sign <= s1_sign;
    s2_nan  <= s1_nan;
    s2_inf  <= s1_inf;
    s2_zero <= s1_zero;
  end

  // normalize and round
  logic [23:0] mant;
  logic        guard;
  logic        sticky;
  logic [9:0]  exp_norm;
  logic [24:0] mant_round;

  always_comb begin
    if (s2_prod[47]) begin
      mant     = s2_prod[47:24];
      guard    = s2_prod[23];
      sticky   = s2_prod[22:0] != 23'd0;
      exp_norm = s2_exp + 10'd1;
    end else begin
      mant     = s2_prod[46:23];
      guard    = s2_prod[22];
      sticky   = s2_prod[21:0] != 22'd0;
      exp_norm = s2_exp;
    end
    mant_round = {1'b0, mant} + {24'd0, guard & (sticky | mant[0])};
  end

  logic [22:0] s3_frac;
  logic [9:0]  s3_exp;
  logic        s3_sign;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_zero;

  always_ff @(posedge clk) begin
    s3_frac <= mant_round[24] ? 23'd0 : mant_round[22:0];
    s3_exp  <= exp_norm + {9'd0, mant_round[24]};
    s3_sign <= s2_sign;
    s3_nan  <= s2_nan;
    s3_inf  <= s2_inf;
    s3_zero <= s2_zero;
  end

  // pack, with underflow to signed zero
  always_comb begin
    if (s3_nan) begin
      y = 32'h7FC00000;
    end else if (s3_inf | (~s3_zero & ~s3_exp[9] & (s3_exp[8:0] >= 9'd255))) begin
      y = {s3_sign, 8'hFF, 23'd0};
    end else if (s3_zero | s3_exp[9] | (s3_exp == 10'd0)) begin
      y = {s3_sign, 31'd0};
    end else begin
      y = {s3_sign, s3_exp[7:0], s3_frac};
    end
  end

endmodule
