module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input       [6:0]  addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:127];

  // a write replaces the word and returns the old one on rd_out, and without
  // ce_in the output holds. Unknown controls give unknown data, so that a
  // four-state simulation sees the fault instead of a plausible word.
  always @(posedge clk) begin
    if (ce_in === 1'bx) begin
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      if (^addr_in === 1'bx) begin
        rd_out <= {64{1'bx}};
      end else if (we_in === 1'bx) begin
        rd_out <= {64{1'bx}};
        mem[addr_in] <= {64{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
      end
    end
  end

endmodule
