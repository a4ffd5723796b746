module norfork_fp_from_int #(
  parameter int WIDTH = 51,
  parameter int TAG   = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [TAG-1:0]   in_tag,
  input  logic [WIDTH-1:0] value,
  input  logic [5:0]       scale,
  output logic             out_valid,
  output logic [TAG-1:0]   out_tag,
  output logic [31:0]      y
);

  localparam int LEAD = $clog2(WIDTH + 1);

  // magnitude
  logic             s1_valid;
  logic [TAG-1:0]   s1_tag;
  logic             s1_sign;
  logic [WIDTH-1:0] s1_mag;
  logic [8:0]       s1_bias;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
    s1_tag  <= in_tag;
    s1_sign <= value[WIDTH-1];
    s1_mag  <= value[WIDTH-1] ? (~value + WIDTH'(1)) : value;
    s1_bias <= 9'(WIDTH - 1 + 127) - {3'd0, scale};
  end

  // normalize
  logic [LEAD-1:0]  lead;
  logic [WIDTH-1:0] norm;

  always_comb begin
    lead = LEAD'(WIDTH);
    for (int i = 0; i < WIDTH; i++) begin
      if (s1_mag[i]) begin
        lead = LEAD'(WIDTH - 1 - i);
      end
    end
    norm = s1_mag << lead;
  end

  logic             s2_valid;
  logic [TAG-1:0]   s2_tag;
  logic             s2_sign;
  logic             s2_zero;
  logic [WIDTH-1:0] s2_norm;
  logic [8:0]       s2_exp;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_tag  <= s1_tag;
    s2_sign <= s1_sign;
    s2_zero <= s1_mag == WIDTH'(0);
    s2_norm <= norm;
    s2_exp  <= s1_bias - {{(9 - LEAD){1'b0}}, lead};
  end

  // round; the scales in use keep every result normal
  logic [23:0] mant;
  logic        guard;
  logic        sticky;
  logic [24:0] mant_round;
  logic [8:0]  exp_round;

  assign mant       = s2_norm[WIDTH-1 -: 24];
  assign guard      = s2_norm[WIDTH-25];
  assign sticky     = s2_norm[WIDTH-26:0] != '0;
  assign mant_round = {1'b0, mant} + {24'd0, guard & (sticky | mant[0])};
  assign exp_round  = s2_exp + {8'd0, mant_round[24]};

  assign out_valid = s2_valid;
  assign out_tag   = s2_tag;
  assign y         = s2_zero ? 32'd0 : {s2_sign, exp_round[7:0], mant_round[24] ? 23'd0 : mant_round[22:0]};

endmodule
