module norfork_group_gate (
  input  logic clk,
  input  logic load,
  input  logic clear,
  input  logic test_enable,
  output logic gclk
);

  // a clear must reach the group while it idles
  logic enable;

  assign enable = load | clear;

  norfork_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

endmodule
