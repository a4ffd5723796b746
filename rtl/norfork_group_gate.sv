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

  // A group's gate may open in the first cycle after the clk reset, which the
  // cell check of the lane, solver and SRAM gates forbids for their size, so
  // the group gates take a size of their own.
  ICGx3_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
