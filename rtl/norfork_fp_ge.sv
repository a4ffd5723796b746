module norfork_fp_ge (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        ge,
  output logic        lt
);

  logic        a_nan;
  logic        b_nan;
  logic        a_zero;
  logic        b_zero;
  logic        a_neg;
  logic        b_neg;
  logic        bits_ge;
  logic        bits_le;
  logic        mag_ge;
  logic        mag_le;
  logic        order_ge;

  // subnormals compare as zero, and a zero has no sign here
  assign a_nan  = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_neg  = a[31] & ~a_zero;
  assign b_neg  = b[31] & ~b_zero;

  // Magnitude order of the raw bits, by a balanced tree of greater and equal
  // flags, since the comparator that synthesis builds ripples. Zeros are
  // applied after the tree so that they stay off its inputs.
  always_comb begin
    logic [31:0] greater;
    logic [31:0] equal;
    greater = {1'b0, a[30:0] & ~b[30:0]};
    equal   = {1'b1, ~(a[30:0] ^ b[30:0])};
    for (int span = 16; span >= 1; span = span / 2) begin
      for (int i = 0; i < span; i++) begin
        greater[i] = greater[2*i + 1] | (equal[2*i + 1] & greater[2*i]);
        equal[i]   = equal[2*i + 1] & equal[2*i];
      end
    end
    bits_ge = greater[0] | equal[0];
    bits_le = ~greater[0];
  end

  assign mag_ge = b_zero | (~a_zero & bits_ge);
  assign mag_le = a_zero | (~b_zero & bits_le);

  always_comb begin
    case ({a_neg, b_neg})
      2'b00:   order_ge = mag_ge;
      2'b01:   order_ge = 1'b1;
      2'b10:   order_ge = 1'b0;
      default: order_ge = mag_le;
    endcase
  end

  assign ge = ~a_nan & ~b_nan & order_ge;
  assign lt = ~a_nan & ~b_nan & ~order_ge;

endmodule
