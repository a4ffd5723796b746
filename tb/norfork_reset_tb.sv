`timescale 1ns/1ps

module norfork_reset_tb;

  localparam real CLK_PERIOD_NS = 0.84175;
  localparam real RING_PERIOD_NS = 5.0;

  // Checks start this many cycles of a domain after its reset is released,
  // which covers the synchronizer, the stretch counter and the unit register.
  localparam int SETTLE_CYCLES = 8;
  localparam int RESET_CYCLES = 100;
  localparam int RUN_CYCLES = 1500;
  localparam int REPORT_LIMIT = 10;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ports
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

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  norfork_rpt dut (.*);

  // unknown control outputs
  bit check_clk = 1'b0;
  bit check_ring = 1'b0;
  int clk_samples = 0;
  int ring_samples = 0;
  int unknowns = 0;

  task automatic report_unknown(string name, logic [15:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $error("%s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (check_clk) begin
      clk_samples++;
      if ($isunknown(bus_out_valid)) report_unknown("bus_out_valid", 16'(bus_out_valid));
      if ($isunknown(prof_valid)) report_unknown("prof_valid", 16'(prof_valid));
      if ($isunknown(prof_last)) report_unknown("prof_last", 16'(prof_last));
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (check_ring) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", 16'(ring_out_valid));
      if ($isunknown(ring_out_last)) report_unknown("ring_out_last", 16'(ring_out_last));
    end
  end

  // bus traffic
  // Beats carry another pair's number, so that the tap never opens a
  // collection while the configuration is invalid.
  bit traffic = 1'b0;
  bit unknown_valid = 1'b0;
  int unsigned beat = 0;

  always @(posedge clk) begin
    if (traffic) begin
      beat <= beat + 1;
      bus_in_valid <= unknown_valid ? 1'bx : beat[1:0] != 2'd3;
      bus_in_pair <= 2'(beat + 1);
      bus_in_data <= {8{32'(beat * 32'h9E3779B9)}};
      bus_in_row <= 11'(beat >> 4);
      bus_in_frame <= 8'(beat >> 12);
      bus_in_sol <= beat[3:0] == 4'd0;
      bus_in_eof <= 1'b0;
    end
  end

  // sequence
  initial begin
    bit unknown_reset;
    bit unknown_input;
    unknown_reset = $test$plusargs("unknown_reset");
    unknown_input = $test$plusargs("unknown_valid");

    // both resets from power-up, released in turn
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        check_clk = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge ring_clk);
        check_ring = 1'b1;
      end
    join
    traffic = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    // bad inputs, to see the check fail
    if (unknown_reset) begin
      @(negedge clk) rst_n = 1'bx;
      repeat (SETTLE_CYCLES) @(posedge clk);
      @(negedge clk) rst_n = 1'b1;
      repeat (RUN_CYCLES) @(posedge clk);
    end
    if (unknown_input) begin
      @(negedge clk) unknown_valid = 1'b1;
      @(negedge ring_clk) ring_in_valid = 1'bx;
      repeat (SETTLE_CYCLES) @(posedge ring_clk);
      @(negedge ring_clk) ring_in_valid = 1'b0;
      @(negedge clk) unknown_valid = 1'b0;
      repeat (RUN_CYCLES) @(posedge clk);
    end

    // clk reset alone
    @(negedge clk) rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    // ring reset alone
    @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (RESET_CYCLES / 4) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    $display("reset_x: %0d clk samples, %0d ring_clk samples, %0d unknown", clk_samples, ring_samples, unknowns);
    if (unknowns > 0) begin
      $error("reset_x: FAIL");
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end

endmodule
