module norfork_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // unpack, subnormals taken as zero
  logic [30:0] a_mag;
  logic [30:0] b_mag;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic        a_big;
  logic [7:0]  diff_ab;
  logic [7:0]  diff_ba;

  assign a_mag   = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
  assign b_mag   = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
  assign a_inf   = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign b_inf   = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign a_nan   = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan   = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);
  assign a_big   = a_mag >= b_mag;
  assign diff_ab = a_mag[30:23] - b_mag[30:23];
  assign diff_ba = b_mag[30:23] - a_mag[30:23];

  logic [7:0]  s1_exp;
  logic [23:0] s1_big;
  logic [23:0] s1_small;
  logic [7:0]  s1_shift;
  logic        s1_sign;
  logic        s1_sub;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge clk) begin
    if (a_big) begin
      s1_exp   <= a_mag[30:23];
      s1_big   <= {a_mag[30:23] != 8'd0, a_mag[22:0]};
      s1_small <= {b_mag[30:23] != 8'd0, b_mag[22:0]};
      s1_shift <= diff_ab;
      s1_sign  <= a[31];
    end else begin
      s1_exp   <= b_mag[30:23];
      s1_big   <= {b_mag[30:23] != 8'd0, b_mag[22:0]};
      s1_small <= {a_mag[30:23] != 8'd0, a_mag[22:0]};
      s1_shift <= diff_ba;
      s1_sign  <= b[31];
    end
    s1_sub      <= a[31] ^ b[31];
    s1_nan      <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    s1_inf      <= a_inf | b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
  end

  // align the smaller operand, keeping guard, round and sticky
  logic [49:0] shifted;
  logic [4:0]  shift_amount;

  assign shift_amount = (s1_shift > 8'd31) ? 5'd31 : s1_shift[4:0];
  assign shifted      = {s1_small, 26'd0} >> shift_amount;

  logic [7:0]  s2_exp;
  logic [26:0] s2_big;
  logic [27:0] s2_addend;
  logic        s2_sign;
  logic        s2_sub;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_exp      <= s1_exp;
    s2_big      <= {s1_big, 3'd0};
    s2_addend   <= s1_sub ? ~{1'b0, shifted[49:24], shifted[23:0] != 24'd0} : {1'b0, shifted[49:24], shifted[23:0] != 24'd0};
    s2_sign     <= s1_sign;
    s2_sub      <= s1_sub;
    s2_nan      <= s1_nan;
    s2_inf      <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // Add and count leading zeros. The small operand comes inverted for a
  // subtraction, and both the sum and the count are written out as trees,
  // because the adder and the priority encoder that synthesis builds
  // ripple.
  function automatic logic [28:0] add_prefix(input logic [28:0] x, input logic [28:0] y);
    logic [28:0] generate_bits;
    logic [28:0] propagate_bits;
    logic [28:0] generate_next;
    logic [28:0] propagate_next;
    generate_bits  = x & y;
    propagate_bits = x ^ y;
    for (int span = 1; span < 29; span = span * 2) begin
      generate_next  = generate_bits;
      propagate_next = propagate_bits;
      for (int i = span; i < 29; i++) begin
        generate_next[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i - span];
      end
      generate_bits  = generate_next;
      propagate_bits = propagate_next;
    end
    return (x ^ y) ^ {generate_bits[27:0], 1'b0};
  endfunction

  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [15:0]      zero2;
    logic [15:0]      count2;
    logic [7:0]       zero4;
    logic [7:0][1:0]  count4;
    logic [3:0]       zero8;
    logic [3:0][2:0]  count8;
    logic [1:0]       zero16;
    logic [1:0][3:0]  count16;
    for (int i = 0; i < 16; i++) begin
      zero2[i]  = ~value[2*i + 1] & ~value[2*i];
      count2[i] = ~value[2*i + 1];
    end
    for (int i = 0; i < 8; i++) begin
      zero4[i]  = zero2[2*i + 1] & zero2[2*i];
      count4[i] = zero2[2*i + 1] ? {1'b1, count2[2*i]} : {1'b0, count2[2*i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      zero8[i]  = zero4[2*i + 1] & zero4[2*i];
      count8[i] = zero4[2*i + 1] ? {1'b1, count4[2*i]} : {1'b0, count4[2*i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      zero16[i]  = zero8[2*i + 1] & zero8[2*i];
      count16[i] = zero8[2*i + 1] ? {1'b1, count8[2*i]} : {1'b0, count8[2*i + 1]};
    end
    return zero16[1] ? {1'b1, count16[0]} : {1'b0, count16[1]};
  endfunction

  logic [28:0] total;
  logic [27:0] sum;
  logic [4:0]  lead;

  assign total = add_prefix({1'b0, s2_big, 1'b1}, {s2_addend, s2_sub});
  assign sum   = total[28:1];

  // a one below the sum bounds the count at 27
  assign lead = leading_zeros({sum[26:0], 5'b10000});

  logic [7:0]  s3_exp;
  logic [27:0] s3_sum;
  logic [4:0]  s3_lead;
  logic        s3_sign;
  logic        s3_sub;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;

  always_ff @(posedge clk) begin
    s3_exp      <= s2_exp;
    s3_sum      <= sum;
    s3_lead     <= lead;
    s3_sign     <= s2_sign;
    s3_sub      <= s2_sub;
    s3_nan      <= s2_nan;
    s3_inf      <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
  end

  // normalize, round and pack
  logic [26:0] norm;
  logic [23:0] mant;
  logic        guard;
  logic        sticky;
  logic [9:0]  exp_norm;
  logic [24:0] mant_round;
  logic [9:0]  exp_round;

  always_comb begin
    norm = s3_sum[26:0] << s3_lead;
    if (s3_sum[27]) begin
      mant     = s3_sum[27:4];
      guard    = s3_sum[3];
      sticky   = s3_sum[2:0] != 3'd0;
      exp_norm = {2'b00, s3_exp} + 10'd1;
    end else begin
      mant     = norm[26:3];
      guard    = norm[2];
      sticky   = norm[1:0] != 2'd0;
      exp_norm = {2'b00, s3_exp} - {5'd0, s3_lead};
    end
    mant_round = {1'b0, mant} + {24'd0, guard & (sticky | mant[0])};
    exp_round  = exp_norm + {9'd0, mant_round[24]};
  end

  always_comb begin
    if (s3_nan) begin
      y = 32'h7FC00000;
    end else if (s3_inf) begin
      y = {s3_inf_sign, 8'hFF, 23'd0};
    end else if (s3_sum == 28'd0) begin
      y = {s3_sign & ~s3_sub, 31'd0};
    end else if (exp_round[9] | (exp_round == 10'd0)) begin
      y = {s3_sign, 31'd0};
    end else if (exp_round[8:0] >= 9'd255) begin
      y = {s3_sign, 8'hFF, 23'd0};
    end else begin
      y = {s3_sign, exp_round[7:0], mant_round[24] ? 23'd0 : mant_round[22:0]};
    end
  end

endmodule
