`timescale 1ns/1ps

module norfork_scan_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam int ALTERNATING_BITS = 16;
  localparam int REPORT_LIMIT = 10;

  // both clocks at the shift rate
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
  initial forever #(SHIFT_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // functional inputs held low
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         bus_in_valid = 1'b0;
  logic [255:0] bus_in_data = '0;
  logic [1:0]   bus_in_pair = '0;
  logic [10:0]  bus_in_row = '0;
  logic [7:0]   bus_in_frame = '0;
  logic         bus_in_sol = 1'b0;
  logic         bus_in_eof = 1'b0;
  logic         bus_out_valid;
  logic [255:0] bus_out_data;
  logic [1:0]   bus_out_pair;
  logic [10:0]  bus_out_row;
  logic [7:0]   bus_out_frame;
  logic         bus_out_sol;
  logic         bus_out_eof;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_last = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_last;
  logic [7:0]   ring_out_data;

  logic         prof_valid;
  logic         prof_last;
  logic [31:0]  prof_data;
  logic         prof_ready = 1'b0;

  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  norfork_rpt dut (.*);

  // Each chain gets 16 alternating bits and then a single one at a place of
  // its own, so that a chain of another length, or one that reaches another
  // chain's output, shows the pattern at the wrong shift.
  function automatic logic pattern_bit(int chain, int index);
    if (index < 0 || index >= PATTERN_BITS) return 1'b0;
    if (index < ALTERNATING_BITS) return 1'(index % 2);
    return 1'(index == ALTERNATING_BITS + 2 * chain);
  endfunction

  // chain lengths from the stitching
  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift: no length for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
  end

  // shift
  // Inputs change and outputs are sampled on the falling edge, half a period
  // away from the rising edge that shifts.
  int shifts = 0;
  int mismatches [CHAINS];
  int errors = 0;

  task automatic report_mismatch(int chain, logic want, logic seen);
    mismatches[chain]++;
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $error("scan_shift: chain %0d after %0d shifts, scan_out is %b, %b expected", chain, shifts, seen, want);
    end
  endtask

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end

    repeat (longest + PATTERN_BITS) begin
      @(posedge clk);
      shifts++;
      @(negedge clk);

      // The output must stay unknown until exactly a chain's length of
      // shifts, since the flops start unknown. Each SDFH stage inverts.
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = shifts - length[chain];
        automatic logic want = pattern_bit(chain, index) ^ 1'(length[chain] % 2);
        if (index == -1 && !$isunknown(scan_out[chain])) begin
          report_mismatch(chain, 1'bx, scan_out[chain]);
        end else if (index >= 0 && index < PATTERN_BITS && scan_out[chain] !== want) begin
          report_mismatch(chain, want, scan_out[chain]);
        end
        scan_in[chain] = pattern_bit(chain, shifts);
      end
    end

    // Each chain leaves through an AND with scan_en, so that scan_out is 0
    // as soon as scan_en falls, whatever the chain holds.
    scan_en = 1'b0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== 1'b0) begin
        mismatches[chain]++;
        errors++;
        $error("scan_shift: chain %0d, scan_out is %b with scan_en low, 0 expected", chain, scan_out[chain]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %s, %0d mismatches", chain, length[chain],
               length[chain] % 2 ? "inverting" : "not inverting", mismatches[chain]);
    end
    if (errors == 0) begin
      $display("scan_shift: PASS, %0d chains, %0d shifts", CHAINS, shifts);
    end else begin
      $error("scan_shift: FAIL, %0d mismatches", errors);
    end
    $finish;
  end

endmodule
