`timescale 1ns/1ps

// The checker reads the internal clk reset and the solver gate from
// norfork_cell_checks_pkg, so tb/norfork_assertions.sv must be compiled with it.
package norfork_sram_clock_pkg;

  localparam int MACROS = 18;

  int macros       = 0;
  int clocked      = 0;
  int rises        = 0;
  int cycles       = 0;
  int reset_cycles = 0;
  int errors       = 0;
  bit reported     = 1'b0;

endpackage

// SRAM clock gates
module norfork_sram_clock_checks #(
  parameter bit BEHIND_SOLVER_GATE = 1'b0
) (
  input logic free_clk,
  input logic scan_en,
  input logic macro_clk,
  input logic ce_in
);

  string scope;

  initial begin
    scope = $sformatf("%m");
    norfork_sram_clock_pkg::macros++;
  end

  // A design that clocks its macros in every cycle fails in every cycle, so
  // the run is stopped after 20 errors to keep the log short.
  task automatic fail(input string message);
    $error("sram_clock: %s: %s", scope, message);
    norfork_sram_clock_pkg::errors++;
    if (norfork_sram_clock_pkg::errors >= 20) begin
      $fatal(1, "sram_clock: run stopped after %0d errors", norfork_sram_clock_pkg::errors);
    end
  endtask

  // edges of the macro clock since the last falling edge of the free clock
  int rises_seen   = 0;
  int unknown_seen = 0;

  always @(posedge macro_clk) begin
    if (macro_clk === 1'b1) begin
      rises_seen++;
    end
  end

  always @(macro_clk) begin
    if ($isunknown(macro_clk)) begin
      unknown_seen++;
    end
  end

  // The gate latches its enable while the free clock is low, so ce_in is
  // sampled on the falling edge and the rising edge that follows is judged on
  // the next falling edge. Judging starts in the third cycle of the first
  // internal reset, because units register the reset once more and the enables
  // are unknown until then.
  bit judging     = 1'b0;
  bit pending     = 1'b0;
  bit expect_rise = 1'b0;
  bit in_reset    = 1'b0;
  bit was_reset   = 1'b0;
  int reset_cycle = 0;
  int own_rises   = 0;
  int own_cycles  = 0;

  always @(negedge free_clk) begin
    if (pending) begin
      if (unknown_seen != 0) begin
        fail("macro clock unknown");
      end
      if (expect_rise) begin
        if (rises_seen != 1) begin
          fail($sformatf("%0d macro clock rises in a cycle with ce_in high", rises_seen));
        end
        if (own_rises == 0) begin
          norfork_sram_clock_pkg::clocked++;
        end
        own_rises++;
        norfork_sram_clock_pkg::rises++;
      end else begin
        if (rises_seen != 0) begin
          fail("macro clock rose in a cycle with ce_in low");
        end
      end
    end
    rises_seen   = 0;
    unknown_seen = 0;

    was_reset   = in_reset;
    in_reset    = norfork_cell_checks_pkg::clk_reset;
    reset_cycle = (in_reset && was_reset) ? reset_cycle + 1 : 0;
    if (in_reset && reset_cycle >= 2) begin
      judging = 1'b1;
    end

    pending = 1'b0;
    if (judging) begin
      if ($isunknown(scan_en)) begin
        fail("scan_en unknown");
      end
      if ($isunknown(ce_in)) begin
        fail("ce_in unknown");
      end
      if (in_reset && reset_cycle >= 2 && ce_in === 1'b1) begin
        fail($sformatf("ce_in high in cycle %0d of the internal reset", reset_cycle));
      end
      if (was_reset && !in_reset && ce_in === 1'b1) begin
        fail("ce_in high in the first cycle after the internal reset");
      end
      pending = scan_en === 1'b0;
    end

    // the LDLT store's clock is the solver's gated clock, so its macro can only
    // rise while the solver gate is open too
    expect_rise = ce_in === 1'b1;
    if (BEHIND_SOLVER_GATE) begin
      expect_rise = expect_rise && norfork_cell_checks_pkg::solver_gate;
    end
    if (pending && (!BEHIND_SOLVER_GATE || norfork_cell_checks_pkg::solver_gate)) begin
      own_cycles++;
      norfork_sram_clock_pkg::cycles++;
      if (in_reset) begin
        norfork_sram_clock_pkg::reset_cycles++;
      end
    end
  end

  // a checker that judged nothing fails
  final begin
    if (!norfork_sram_clock_pkg::reported) begin
      norfork_sram_clock_pkg::reported = 1'b1;
      $display("sram_clock: %0d macros (%0d clocked), %0d rising edges, %0d cycles checked (%0d in reset)",
               norfork_sram_clock_pkg::macros, norfork_sram_clock_pkg::clocked, norfork_sram_clock_pkg::rises,
               norfork_sram_clock_pkg::cycles, norfork_sram_clock_pkg::reset_cycles);
      if (norfork_sram_clock_pkg::macros != norfork_sram_clock_pkg::MACROS) begin
        $error("sram_clock: bound to %0d macros, not %0d", norfork_sram_clock_pkg::macros,
               norfork_sram_clock_pkg::MACROS);
      end
      if (norfork_sram_clock_pkg::rises == 0) begin
        $error("sram_clock: no macro clock edge was checked");
      end
    end
    if (own_cycles == 0) begin
      $error("sram_clock: %s: no cycle was checked", scope);
    end
  end

endmodule

// The free clock and scan_en are taken from the bench, because neither reaches
// the macro's scope.
bind fakeram_256x64 norfork_sram_clock_checks u_sram_clock_checks (
  .free_clk  (norfork_tb.clk),
  .scan_en   (norfork_tb.scan_en),
  .macro_clk (clk),
  .ce_in     (ce_in)
);

bind fakeram7_128x64 norfork_sram_clock_checks #(
  .BEHIND_SOLVER_GATE (1'b1)
) u_sram_clock_checks (
  .free_clk  (norfork_tb.clk),
  .scan_en   (norfork_tb.scan_en),
  .macro_clk (clk),
  .ce_in     (ce_in)
);
