module norfork_fp_ge (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        ge,
  output logic        lt
);

  logic        a_nan;
  logic        b_nan;
  logic [30:0] a_mag;
  logic [30:0] b_mag;
  logic        a_neg;
  logic        b_neg;
  logic        mag_ge;
  logic        mag_le;
  logic        order_ge;

  // subnormals compare as zero, and a zero has no sign here
  assign a_nan  = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);
  assign a_mag  = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
  assign b_mag  = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
  assign a_neg  = a[31] & (a_mag != 31'd0);
  assign b_neg  = b[31] & (b_mag != 31'd0);
  assign mag_ge = a_mag >= b_mag;
  assign mag_le = a_mag <= b_mag;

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
