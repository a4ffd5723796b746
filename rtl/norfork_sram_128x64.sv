module norfork_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        macro_clk;

  // macro clock, open only in access cycles
  norfork_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (en)
  );

  // read data register next to the macro
  logic read_pending;

  always_ff @(posedge clk) begin
    read_pending <= en & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
