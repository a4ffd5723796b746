`timescale 1ns/1ps

package norfork_clock_gate_pkg;

  // the RTL's count of norfork_group_gate instances
  localparam int GATES = 73;

  int     gates  = 0;
  int     errors = 0;
  bit     block_reset      = 1'b0;
  bit     block_reset_seen = 1'b0;
  bit     cleared [string];
  longint checked [string];
  longint opened  [string];

  // gate path below the design's top
  function automatic string short_name(input string scope);
    int dots [$];
    for (int index = 0; index < scope.len(); index++) begin
      if (scope[index] == ".") begin
        dots.push_back(index);
      end
    end
    if (dots.size() < 3) begin
      return scope;
    end
    return scope.substr(dots[1] + 1, dots[dots.size() - 1] - 1);
  endfunction

endpackage

// group clock gates
module norfork_clock_gate_checks (
  input logic clk,
  input logic clear,
  input logic enable
);

  string scope;
  int    cycle = 0;

  initial begin
    scope = $sformatf("%m");
    norfork_clock_gate_pkg::gates++;
    norfork_clock_gate_pkg::cleared[scope] = 1'b0;
    norfork_clock_gate_pkg::checked[scope] = 0;
    norfork_clock_gate_pkg::opened[scope]  = 0;
  end

  // A gate that is never opened by its clear fails in every reset cycle, so
  // the run is stopped after 20 errors to keep the log short.
  task automatic fail(input string message);
    $error("clock_gates: %s: cycle %0d: %s", scope, cycle, message);
    norfork_clock_gate_pkg::errors++;
    if (norfork_clock_gate_pkg::errors >= 20) begin
      $fatal(1, "clock_gates: run stopped after %0d errors", norfork_clock_gate_pkg::errors);
    end
  endtask

  // The load condition may be unknown until a reset has acted, so judging
  // starts at the first edge with the group's clear or the clk reset high,
  // and the enable must be known from the first edge after both are low.
  // A group without a reset of its own ties its clear low.
  bit judging  = 1'b0;
  bit released = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (clear === 1'b1) begin
      norfork_clock_gate_pkg::cleared[scope] = 1'b1;
    end
    if (clear === 1'b1 || norfork_clock_gate_pkg::block_reset) begin
      judging = 1'b1;
    end else if (judging) begin
      released = 1'b1;
    end

    if (judging) begin
      if (clear === 1'b1 && enable !== 1'b1) begin
        fail($sformatf("enable %b in a cycle with clear high", enable));
      end else if (released && $isunknown(enable)) begin
        fail($sformatf("enable %b after the clear", enable));
      end
      norfork_clock_gate_pkg::checked[scope]++;
      if (enable === 1'b1) begin
        norfork_clock_gate_pkg::opened[scope]++;
      end
    end
  end

endmodule

// the clk reset of the block, as its registers see it
module norfork_clock_gate_reset (
  input logic rst
);

  always @(rst) begin
    norfork_clock_gate_pkg::block_reset = rst === 1'b1;
    if (rst === 1'b1) begin
      norfork_clock_gate_pkg::block_reset_seen = 1'b1;
    end
  end

endmodule

// count, end-of-run checks and open shares
module norfork_clock_gate_summary;

  final begin
    automatic longint cycles   = 0;
    automatic int     no_clear = 0;
    automatic string  shares   = "";

    foreach (norfork_clock_gate_pkg::checked[scope]) begin
      automatic longint checked = norfork_clock_gate_pkg::checked[scope];
      cycles += checked;
      shares = {shares, (shares.len() == 0) ? "" : ", ", norfork_clock_gate_pkg::short_name(scope),
                $sformatf(" %.2f%%", (checked == 0) ? 0.0 : 100.0 * norfork_clock_gate_pkg::opened[scope] / checked)};
    end
    foreach (norfork_clock_gate_pkg::cleared[scope]) begin
      no_clear += int'(!norfork_clock_gate_pkg::cleared[scope]);
    end
    $display("clock_gates: %0d gates (%0d never cleared), %0d cycles checked, open %s", norfork_clock_gate_pkg::gates,
             no_clear, cycles, (shares.len() == 0) ? "none" : shares);

    if (norfork_clock_gate_pkg::gates != norfork_clock_gate_pkg::GATES) begin
      $error("clock_gates: bound to %0d gates, not %0d", norfork_clock_gate_pkg::gates,
             norfork_clock_gate_pkg::GATES);
    end
    if (!norfork_clock_gate_pkg::block_reset_seen) begin
      $error("clock_gates: clk reset never seen high");
    end
    if (cycles == 0) begin
      $error("clock_gates: no cycle was checked");
    end
  end

endmodule

bind norfork_group_gate norfork_clock_gate_checks u_clock_gate_checks (
  .clk    (clk),
  .clear  (clear),
  .enable (enable)
);

bind norfork_rpt norfork_clock_gate_reset u_clock_gate_reset (
  .rst (rst_clk)
);

bind norfork_tb norfork_clock_gate_summary u_clock_gate_summary ();
