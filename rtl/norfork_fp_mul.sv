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

  // Carry-save rows and a parallel-prefix carry, written out because the
  // adders that synthesis builds for a plain sum ripple through part of
  // their width and miss the cycle.
  function automatic logic [95:0] compress(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  function automatic logic [47:0] add_prefix(input logic [47:0] x, input logic [47:0] y);
    logic [47:0] generate_bits;
    logic [47:0] propagate_bits;
    logic [47:0] generate_next;
    logic [47:0] propagate_next;
    generate_bits  = x & y;
    propagate_bits = x ^ y;
    for (int span = 1; span < 48; span = span * 2) begin
      generate_next  = generate_bits;
      propagate_next = propagate_bits;
      for (int i = span; i < 48; i++) begin
        generate_next[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i - span];
      end
      generate_bits  = generate_next;
      propagate_bits = propagate_next;
    end
    return (x ^ y) ^ {generate_bits[46:0], 1'b0};
  endfunction

  // two 24 x 12 partial products, each left as a sum and a carry word
  logic [1:0][35:0] part_sum;
  logic [1:0][35:1] part_carry;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [47:0] row [12];
      logic [47:0] level1 [8];
      logic [47:0] level2 [6];
      logic [47:0] level3 [4];
      logic [47:0] level4 [3];
      logic [47:0] sum;
      logic [47:0] carry;
      for (int j = 0; j < 12; j++) begin
        row[j] = 48'(a_mant & {24{b_mant[12*k + j]}}) << j;
      end
      for (int i = 0; i < 4; i++) begin
        {level1[2*i + 1], level1[2*i]} = compress(row[3*i], row[3*i + 1], row[3*i + 2]);
      end
      {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
      {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
      level2[4] = level1[6];
      level2[5] = level1[7];
      {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
      {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
      {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
      level4[2] = level3[3];
      {carry, sum} = compress(level4[0], level4[1], level4[2]);
      part_sum[k]   = sum[35:0];
      part_carry[k] = carry[35:1];
    end
  end

  logic [1:0][35:0] s1_sum;
  logic [1:0][35:1] s1_carry;
  logic [9:0]       s1_exp;
  logic             s1_sign;
  logic             s1_nan;
  logic             s1_inf;
  logic             s1_zero;

  always_ff @(posedge clk) begin
    s1_sum   <= part_sum;
    s1_carry <= part_carry;
    s1_exp   <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    s1_sign  <= a[31] ^ b[31];
    s1_nan   <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    s1_inf   <= a_inf | b_inf;
    s1_zero  <= a_zero | b_zero;
  end

  // product
  logic [47:0] sum0;
  logic [47:0] carry0;
  logic [47:0] sum1;
  logic [47:0] carry1;
  logic [47:0] prod;

  always_comb begin
    {carry0, sum0} = compress(48'(s1_sum[0]), 48'({s1_carry[0], 1'b0}), 48'(s1_sum[1]) << 12);
    {carry1, sum1} = compress(sum0, carry0, 48'({s1_carry[1], 1'b0}) << 12);
    prod = add_prefix(sum1, carry1);
  end

  logic [47:0] s2_prod;
  logic [9:0]  s2_exp;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;

  always_ff @(posedge clk) begin
    s2_prod <= prod;
    s2_exp  <= s1_exp;
    s2_sign <= s1_sign;
    s2_nan  <= s1_nan;
    s2_inf  <= s1_inf;
    s2_zero <= s1_zero;
  end

  // normalize, with the round bit
  logic [22:0] frac;
  logic        guard;
  logic        sticky;
  logic [9:0]  exp_norm;

  always_comb begin
    if (s2_prod[47]) begin
      frac     = s2_prod[46:24];
      guard    = s2_prod[23];
      sticky   = s2_prod[22:0] != 23'd0;
      exp_norm = s2_exp + 10'd1;
    end else begin
      frac     = s2_prod[45:23];
      guard    = s2_prod[22];
      sticky   = s2_prod[21:0] != 22'd0;
      exp_norm = s2_exp;
    end
  end

  logic [22:0] s3_frac;
  logic        s3_round;
  logic [9:0]  s3_exp;
  logic        s3_sign;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_zero;

  always_ff @(posedge clk) begin
    s3_frac  <= frac;
    s3_round <= guard & (sticky | frac[0]);
    s3_exp   <= exp_norm;
    s3_sign  <= s2_sign;
    s3_nan   <= s2_nan;
    s3_inf   <= s2_inf;
    s3_zero  <= s2_zero;
  end

  // round, then pack with underflow to signed zero
  logic [23:0] frac_round;
  logic [9:0]  exp_round;

  assign frac_round = {1'b0, s3_frac} + {23'd0, s3_round};
  assign exp_round  = s3_exp + {9'd0, frac_round[23]};

  always_comb begin
    if (s3_nan) begin
      y = 32'h7FC00000;
    end else if (s3_inf | (~s3_zero & ~exp_round[9] & (exp_round[8:0] >= 9'd255))) begin
      y = {s3_sign, 8'hFF, 23'd0};
    end else if (s3_zero | exp_round[9] | (exp_round == 10'd0)) begin
      y = {s3_sign, 31'd0};
    end else begin
      y = {s3_sign, exp_round[7:0], frac_round[22:0]};
    end
  end

endmodule
