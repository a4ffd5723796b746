module norfork_basis (
  input  logic        clk,
  input  logic [7:0]  in_u,
  output logic [14:0] out_b0,
  output logic [14:0] out_b1,
  output logic [14:0] out_b2,
  output logic [14:0] out_b3
);

  // squares
  logic [7:0]  s1_u;
  logic [15:0] s1_u2;
  logic [16:0] s1_w2;
  logic [8:0]  s1_w;
  logic [8:0]  w_in;

  assign w_in = 9'd256 - {1'b0, in_u};

  always_ff @(posedge clk) begin
    s1_u  <= in_u;
    s1_w  <= w_in;
    s1_u2 <= in_u * in_u;
    s1_w2 <= w_in * w_in;
  end

  // cubes
  logic [7:0]  s2_u;
  logic [15:0] s2_u2;
  logic [23:0] s2_u3;
  logic [24:0] s2_w3;

  always_ff @(posedge clk) begin
    s2_u  <= s1_u;
    s2_u2 <= s1_u2;
    s2_u3 <= s1_u2 * s1_u;
    s2_w3 <= s1_w2 * s1_w;
  end

  // basis numerators, six times 2^24 in all
  logic [26:0] s3_n0;
  logic [26:0] s3_n1;
  logic [26:0] s3_n2;
  logic [26:0] s3_n3;

  always_ff @(posedge clk) begin
    s3_n0 <= {2'b00, s2_w3};
    s3_n1 <= 27'd3 * s2_u3 - 27'd1536 * s2_u2 + 27'd67108864;
    s3_n2 <= 27'd16777216 + 27'd196608 * s2_u + 27'd768 * s2_u2 - 27'd3 * s2_u3;
    s3_n3 <= {3'b000, s2_u3};
  end

  // divide by 3072: shift by 10, then exact multiply by 43691 / 2^17
  logic [16:0] n0_hi;
  logic [16:0] n1_hi;
  logic [16:0] n2_hi;
  logic [16:0] n3_hi;
  logic [32:0] q0;
  logic [32:0] q1;
  logic [32:0] q2;
  logic [32:0] q3;

  assign n0_hi = s3_n0[26:10];
  assign n1_hi = s3_n1[26:10];
  assign n2_hi = s3_n2[26:10];
  assign n3_hi = s3_n3[26:10];
  assign q0 = n0_hi * 17'd43691;
  assign q1 = n1_hi * 17'd43691;
  assign q2 = n2_hi * 17'd43691;
  assign q3 = n3_hi * 17'd43691;

  always_ff @(posedge clk) begin
    out_b0 <= q0[31:17];
    out_b1 <= q1[31:17];
    out_b2 <= q2[31:17];
    out_b3 <= q3[31:17];
  end

endmodule
