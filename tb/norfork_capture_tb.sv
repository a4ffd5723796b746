`timescale 1ns/1ps

module norfork_capture_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int CHAINS = 16;
  localparam int ADDRESS_PATTERNS = 11;
  localparam int PATTERNS = ADDRESS_PATTERNS + 1;
  localparam int REPORT_LIMIT = 20;

  // both clocks at the shift rate, in phase
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
  initial forever #(SHIFT_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // functional inputs, out of reset
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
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
  logic         prof_ready = 1'b1;

  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  norfork_rpt dut (.*);

  // chain lengths and inversions, and the state, D and CLK of every cell
  // read by its instance name
  `include "scan_cells.svh"

  logic [LONGEST-1:0] loaded [CHAINS];
  logic [LONGEST-1:0] captured [CHAINS];
  logic [LONGEST-1:0] clocked [CHAINS];

  // The address patterns give every cell of a chain the bits of its own
  // position, so that any two cells differ in at least one pattern and a
  // swap shows. The last pattern is random.
  function automatic logic wanted_state(int pattern, int chain, int position);
    if (pattern < ADDRESS_PATTERNS) return 1'((position >> pattern) ^ chain);
    return 1'($urandom);
  endfunction

  // parity of the inversions from scan_in up to and including each position
  logic [LONGEST-1:0] parity_to [CHAINS];

  // The cell at a position takes the bit that enters at shift LONGEST - position
  // of a load, so shorter chains let their first bits pass through.
  function automatic logic load_bit(int chain, int shift);
    automatic int position = LONGEST - shift;
    if (position >= LENGTH[chain]) return 1'b0;
    return loaded[chain][position] ^ parity_to[chain][position];
  endfunction

  // After a number of unload shifts the last cell holds the capture of the
  // cell that many places before it, inverted by every cell on the way.
  logic [LONGEST-1:0] unload [CHAINS];

  function automatic void plan_unload();
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic parity = 1'b0;
      automatic int last = LENGTH[chain] - 1;
      unload[chain] = 'x;
      for (int shift = 0; shift < LENGTH[chain]; shift++) begin
        unload[chain][shift] = captured[chain][last - shift] ^ parity;
        parity ^= INVERTING[chain][last - shift];
      end
    end
  endfunction

  // mismatches
  int errors = 0;
  int load_errors = 0;
  int capture_errors = 0;
  int unload_errors = 0;
  int gate_errors = 0;

  task automatic report(string kind, string detail);
    errors++;
    if (errors <= REPORT_LIMIT) $error("scan_capture: %s %s", kind, detail);
  endtask

  // sequence
  int shifts = 0;
  int unknown_captures = 0;
  int gated_cells = 0;
  int unknown_clocks = 0;

  initial begin
    automatic int cells = 0;

    // bits past a chain's end are never read from the netlist, and stay 0
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic parity = 1'b0;
      for (int position = 0; position < LONGEST; position++) begin
        parity ^= INVERTING[chain][position];
        parity_to[chain][position] = parity;
      end
      state[chain] = '0;
      data[chain] = '0;
      clock_pin[chain] = '0;
      cells += LENGTH[chain];
    end

    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      if (pattern < PATTERNS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          loaded[chain] = '0;
          for (int position = 0; position < LENGTH[chain]; position++) begin
            loaded[chain][position] = wanted_state(pattern, chain, position);
          end
        end
        bus_in_valid = 1'($urandom);
        bus_in_data = {8{$urandom}};
        bus_in_pair = 2'($urandom);
        bus_in_row = 11'($urandom);
        bus_in_frame = 8'($urandom);
        ring_in_valid = 1'($urandom);
        ring_in_data = 8'($urandom);
      end

      // load this pattern while the last capture leaves, compared by position
      for (int shift = 1; shift <= LONGEST; shift++) begin
        #1;
        if (pattern > 0) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            if (shift <= LENGTH[chain] && scan_out[chain] !== unload[chain][shift - 1]) begin
              unload_errors++;
              report("unload", $sformatf("pattern %0d chain %0d position %0d: scan_out is %b, %b expected",
                     pattern - 1, chain, LENGTH[chain] - shift, scan_out[chain], unload[chain][shift - 1]));
            end
          end
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern < PATTERNS ? load_bit(chain, shift) : 1'b0;
        end
        @(posedge clk);
        shifts++;
        @(negedge clk);
      end
      if (pattern == PATTERNS) break;

      // every cell by its name
      #1;
      read_state();
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = 0; position < LENGTH[chain]; position++) begin
          if (state[chain][position] !== loaded[chain][position]) begin
            load_errors++;
            report("load", $sformatf("pattern %0d chain %0d position %0d holds %b, %b expected",
                   pattern, chain, position, state[chain][position], loaded[chain][position]));
          end
        end
      end

      // capture: D is read with scan_en low, before the one capture edge
      scan_en = 1'b0;
      #1;
      if (scan_out !== '0) begin
        gate_errors++;
        report("gate", $sformatf("pattern %0d: scan_out is %b with scan_en low", pattern, scan_out));
      end
      read_data();
      read_clock();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_pin[chain] !== '0) begin
          capture_errors++;
          report("capture", $sformatf("pattern %0d chain %0d: a clock pin is not low before the edge", pattern, chain));
        end
      end
      @(posedge clk);
      #1;
      read_clock();
      for (int chain = 0; chain < CHAINS; chain++) begin
        clocked[chain] = clock_pin[chain];
      end
      @(negedge clk);
      #1;
      read_state();

      // A cell behind a closed clock gate keeps its load. One with an unknown
      // clock cannot be foretold and fails the check.
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain] = 'x;
        for (int position = 0; position < LENGTH[chain]; position++) begin
          case (clocked[chain][position])
            1'b1: captured[chain][position] = data[chain][position] ^ INVERTING[chain][position];
            1'b0: begin
              captured[chain][position] = loaded[chain][position];
              gated_cells++;
            end
            default: begin
              unknown_clocks++;
              report("capture", $sformatf("pattern %0d chain %0d position %0d: clock pin unknown",
                     pattern, chain, position));
            end
          endcase
          if ($isunknown(captured[chain][position])) unknown_captures++;
          if (state[chain][position] !== captured[chain][position]) begin
            capture_errors++;
            report("capture", $sformatf("pattern %0d chain %0d position %0d holds %b, %b expected",
                   pattern, chain, position, state[chain][position], captured[chain][position]));
          end
        end
      end
      plan_unload();
      scan_en = 1'b1;
      $display("scan_capture: pattern %0d loaded and captured, %0d errors so far", pattern, errors);
    end

    $display("scan_capture: %0d patterns, %0d shifts, %0d cell captures held by a closed clock gate, %0d unknown",
             PATTERNS, shifts, gated_cells, unknown_captures);
    $display("scan_capture: mismatches: %0d load, %0d capture, %0d unload, %0d output gate, %0d unknown clocks",
             load_errors, capture_errors, unload_errors, gate_errors, unknown_clocks);
    if (errors == 0) begin
      $display("scan_capture: PASS, %0d chains, %0d cells", CHAINS, cells);
    end else begin
      $error("scan_capture: FAIL, %0d mismatches", errors);
    end
    $finish;
  end

endmodule
