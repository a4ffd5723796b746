module norfork_basis (
  input  logic        clk,
  input  logic [7:0]  in_u,
  output logic [14:0] out_b0,
  output logic [14:0] out_b1,
  output logic [14:0] out_b2,
  output logic [14:0] out_b3
);

  // No division by 3 is built. N_1 and N_2 are each 3 M + 1 for an integer M,
  // so B_1 and B_2 are M shifted by 10. B_0 and B_3 follow the same way from
  // k = floor(U^3 / 3) = v (U^2 + r U + r^2) + (2 when r = 2), where v and r
  // are the quotient and remainder of U by 3.

  // thirds of u
  logic [3:0]  digit_sum;
  logic [1:0]  rest;
  logic [16:0] third_product;
  logic [9:0]  rest_term;

  assign digit_sum     = 4'(in_u[1:0]) + 4'(in_u[3:2]) + 4'(in_u[5:4]) + 4'(in_u[7:6]);
  assign third_product = in_u * 9'd171;

  always_comb begin
    case (digit_sum)
      4'd1, 4'd4, 4'd7, 4'd10: rest = 2'd1;
      4'd2, 4'd5, 4'd8, 4'd11: rest = 2'd2;
      default:                 rest = 2'd0;
    endcase
  end

  always_comb begin
    case (rest)
      2'd1:    rest_term = {2'b00, in_u} + 10'd1;
      2'd2:    rest_term = {1'b0, in_u, 1'b0} + 10'd4;
      default: rest_term = 10'd0;
    endcase
  end

  // squares
  logic [7:0]  s1_u;
  logic [15:0] s1_u2;
  logic [15:0] s1_x;
  logic [6:0]  s1_third;
  logic        s1_rest_two;

  always_ff @(posedge clk) begin
    s1_u        <= in_u;
    s1_u2       <= in_u * in_u;
    s1_x        <= 16'(in_u) * 16'(in_u) + 16'(rest_term);
    s1_third    <= third_product[15:9];
    s1_rest_two <= rest == 2'd2;
  end

  // cube and its third
  logic [7:0]  s2_u;
  logic [15:0] s2_u2;
  logic [23:0] s2_u3;
  logic [22:0] s2_k;
  logic        s2_rest_two;

  always_ff @(posedge clk) begin
    s2_u        <= s1_u;
    s2_u2       <= s1_u2;
    s2_u3       <= s1_u2 * s1_u;
    s2_k        <= 23'(s1_x) * 23'(s1_third) + 23'({s1_rest_two, 1'b0});
    s2_rest_two <= s1_rest_two;
  end

  // numerators over 3, shifted by 10
  logic [25:0] m0;
  logic [25:0] m1;
  logic [25:0] m2;

  assign m0 = 26'd5592405 + {2'b00, s2_u2, 8'd0} - {2'b00, s2_u, 16'd0} - 26'(s2_k) - 26'(s2_rest_two);
  assign m1 = 26'd22369621 + 26'(s2_u3) - {1'b0, s2_u2, 9'd0};
  assign m2 = 26'd5592405 + {2'b00, s2_u, 16'd0} + {2'b00, s2_u2, 8'd0} - 26'(s2_u3);

  always_ff @(posedge clk) begin
    out_b0 <= m0[24:10];
    out_b1 <= m1[24:10];
    out_b2 <= m2[24:10];
    out_b3 <= {2'b00, s2_k[22:10]};
  end

endmodule
