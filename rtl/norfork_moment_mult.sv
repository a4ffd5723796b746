module norfork_moment_mult #(
  parameter int B_WIDTH  = 15,
  parameter bit B_SIGNED = 1'b0
) (
  input  logic               clk,
  input  logic [22:0]        in_g,
  input  logic [B_WIDTH-1:0] in_b,
  output logic [47:0]        out_sum,
  output logic [47:0]        out_carry
);

  // Radix-4 Booth rows of in_g, one for each digit of in_b. Each row has its
  // sign bit inverted, which makes it nonnegative and adds 2^24 4^k, so the
  // registered pair sums to the product plus ROW_OFFSET, which lies between
  // 0 and 2^39, and needs no sign extension. The output takes ROW_OFFSET back
  // modulo 2^48.
  localparam logic [38:0] ROW_OFFSET = 39'h55_5500_0000;

  logic [15:0] multiplier;

  assign multiplier = B_SIGNED ? 16'($signed(in_b)) : 16'(in_b);

  logic [8:0][38:0] rows;
  logic [7:0]       negative;

  for (genvar k = 0; k < 8; k++) begin : g_digit
    logic [2:0]  bits;
    logic        single;
    logic        double;
    logic [23:0] magnitude;

    if (k == 0) begin : g_first
      assign bits = {multiplier[1:0], 1'b0};
    end else begin : g_next
      assign bits = multiplier[2*k+1:2*k-1];
    end

    assign negative[k] = bits[2];
    assign single      = bits[1] ^ bits[0];
    assign double      = (bits == 3'b100) | (bits == 3'b011);
    assign magnitude   = ({1'b0, in_g} & {24{single}}) | ({in_g, 1'b0} & {24{double}});
    assign rows[k]     = 39'({~negative[k], magnitude ^ {24{negative[k]}}}) << (2 * k);
  end

  // the +1 of each negative row
  always_comb begin
    rows[8] = '0;
    for (int k = 0; k < 8; k++) begin
      rows[8][2*k] = negative[k];
    end
  end

  logic [38:0] sum;
  logic [38:0] carry;

  norfork_carry_save #(
    .ROWS  (9),
    .WIDTH (39)
  ) u_tree (
    .in_rows   (rows),
    .out_sum   (sum),
    .out_carry (carry)
  );

  // bit 0 of a carry vector is always 0
  logic [38:0] sum_q;
  logic [38:1] carry_q;

  always_ff @(posedge clk) begin
    sum_q   <= sum;
    carry_q <= carry[38:1];
  end

  // one row of counters adds -ROW_OFFSET
  logic [47:0] offset;
  logic [47:0] carry_word;
  logic [47:0] majority;

  assign offset     = -48'(ROW_OFFSET);
  assign carry_word = 48'({carry_q, 1'b0});
  assign majority   = (48'(sum_q) & carry_word) | ((48'(sum_q) | carry_word) & offset);
  assign out_sum    = 48'(sum_q) ^ carry_word ^ offset;
  assign out_carry  = {majority[46:0], 1'b0};

endmodule

module norfork_carry_save #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] in_rows,
  output logic [WIDTH-1:0]           out_sum,
  output logic [WIDTH-1:0]           out_carry
);

  // Rows of 3:2 counters. The carry out of the top bit is dropped, which
  // loses nothing when the rows are nonnegative and their sum fits WIDTH bits.
  function automatic int rows_after(input int rows, input int levels);
    int left;
    left = rows;
    for (int level = 0; level < levels; level++) begin
      if (left > 2) begin
        left = left - left / 3;
      end
    end
    return left;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    levels = 0;
    for (int level = 0; level < 32; level++) begin
      if (rows_after(rows, level) > 2) begin
        levels = level + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign level_rows[0][r] = in_rows[r];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int LEFT   = rows_after(ROWS, l);
    localparam int GROUPS = LEFT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_counter
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a        = level_rows[l][3*g];
      assign b        = level_rows[l][3*g+1];
      assign c        = level_rows[l][3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);

      assign level_rows[l+1][2*g]   = a ^ b ^ c;
      assign level_rows[l+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 2 * GROUPS; r < ROWS; r++) begin : g_pass
      if (r < LEFT - GROUPS) begin : g_kept
        assign level_rows[l+1][r] = level_rows[l][r+GROUPS];
      end else begin : g_unused
        assign level_rows[l+1][r] = '0;
      end
    end
  end

  assign out_sum   = level_rows[LEVELS][0];
  assign out_carry = level_rows[LEVELS][1];

endmodule
