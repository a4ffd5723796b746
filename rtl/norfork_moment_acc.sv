module norfork_moment_acc (
  input  logic        clk,
  input  logic        first,
  input  logic        load,
  input  logic [47:0] product_sum,
  input  logic [47:0] product_carry,
  input  logic        shift,
  input  logic [47:0] shift_in,
  output logic [47:0] hold
);

  // slot tag one cycle ahead, registered here to keep its fanout local
  logic first_q;

  always_ff @(posedge clk) begin
    first_q <= first;
  end

  // the first slot of a segment starts from zero, so acc needs neither reset nor enable
  logic [47:0] acc;
  logic [47:0] base;

  assign base = first_q ? 48'd0 : acc;

  always_ff @(posedge clk) begin
    acc <= base + product_sum + product_carry;
  end

  // holding word, loaded from the sum in the cycle after the segment's last
  // slot and shifted towards the store port
  always_ff @(posedge clk) begin
    if (load) begin
      hold <= acc;
    end else if (shift) begin
      hold <= shift_in;
    end
  end

endmodule
