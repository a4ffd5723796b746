module norfork_fp_ge_tb;

  localparam int CAPACITY = 1 << 16;
  localparam int REPORTED = 20;

  logic [31:0] words [CAPACITY];
  logic [31:0] a;
  logic [31:0] b;
  logic        ge;
  logic        lt;

  norfork_fp_ge dut (
    .a  (a),
    .b  (b),
    .ge (ge),
    .lt (lt)
  );

  function automatic logic is_nan(logic [31:0] word);
    return (word[30:23] == 8'hFF) && (word[22:0] != 23'd0);
  endfunction

  function automatic logic is_zero(logic [31:0] word);
    return word[30:23] == 8'd0;
  endfunction

  initial begin
    string path;
    int count;
    int mismatches;
    int both_negative;
    logic [31:0] expected_ge;
    logic [31:0] expected_lt;
    logic        rule_lt;

    if (!$value$plusargs("vectors=%s", path)) path = "tests/units/fp_ge_vectors.hex";
    $readmemh(path, words);

    // file layout
    if ($isunknown(words[0]) || words[0] == 0 || words[0] > (CAPACITY - 1) / 4)
      $fatal(1, "fp_ge: %s holds no usable vector count", path);
    count = words[0];
    if (!$isunknown(words[1 + 4 * count]))
      $fatal(1, "fp_ge: %s holds more than the %0d vectors that it counts", path, count);

    mismatches = 0;
    both_negative = 0;
    for (int i = 0; i < count; i++) begin
      a = words[1 + 4 * i];
      b = words[2 + 4 * i];
      expected_ge = words[3 + 4 * i];
      expected_lt = words[4 + 4 * i];
      if ($isunknown({a, b, expected_ge, expected_lt}) || expected_ge > 1 || expected_lt > 1)
        $fatal(1, "fp_ge: vector %0d of %s is cut short or malformed", i, path);
      #1;

      if (a[31] && b[31] && !is_zero(a) && !is_zero(b) && !is_nan(a) && !is_nan(b)) both_negative++;

      // lt is the complement of ge unless an operand is a NaN
      rule_lt = (is_nan(a) || is_nan(b)) ? 1'b0 : ~ge;
      if (ge !== expected_ge[0] || lt !== expected_lt[0] || lt !== rule_lt ||
          ((is_nan(a) || is_nan(b)) && ge !== 1'b0)) begin
        mismatches++;
        if (mismatches <= REPORTED)
          $error("fp_ge: vector %0d a %08h b %08h: ge %b lt %b, expected ge %0d lt %0d",
                 i, a, b, ge, lt, expected_ge, expected_lt);
      end
    end

    $display("fp_ge: %0d vectors, %0d both negative, %0d mismatches", count, both_negative, mismatches);
    if (mismatches != 0) begin
      $display("FP_GE FAIL");
      $fatal(1, "fp_ge: %0d mismatches", mismatches);
    end
    $display("FP_GE PASS");
    $finish;
  end

endmodule
