module norfork_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  // synchronizer stages, no reset
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  // the reset masks the output instead of clearing the stages, so that no
  // gate sits in front of either stage. The stages settle during the reset.
  assign q = stage2 & ~rst;

endmodule
