module norfork_moment_acc (
  input  logic        clk,
  input  logic        run,
  input  logic        first,
  input  logic        last,
  input  logic [47:0] product_low,
  input  logic [47:0] product_high,
  input  logic        shift,
  input  logic [47:0] shift_in,
  output logic [47:0] hold
);

  logic [47:0] acc;
  logic [47:0] base;
  logic [47:0] total;

  // the first slot of a segment starts from zero, so acc needs neither reset nor enable
  assign base  = first ? 48'd0 : acc;
  assign total = base + product_low + product_high;

  always_ff @(posedge clk) begin
    acc <= total;
  end

  // holding word, shifted towards the store port
  always_ff @(posedge clk) begin
    if (run && last) begin
      hold <= total;
    end else if (shift) begin
      hold <= shift_in;
    end
  end

endmodule
