module norfork_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  // the raw reset reaches only the first stage, which has no reset and no
  // logic in front of it. Everything after the second stage is synchronous
  // to clk.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // stretch by four cycles
  logic [2:0] stretch;

  always_ff @(posedge clk) begin
    if (!stage2) begin
      stretch <= 3'd0;
    end else if (!stretch[2]) begin
      stretch <= stretch + 3'd1;
    end
  end

  // rst_out leaves this domain as a crossing (a STATUS bit of the ring). It
  // is the OR of two clk flops of which at most one changes at an edge, so it
  // cannot glitch.
  assign rst_out = ~stage2 | ~stretch[2];

endmodule
