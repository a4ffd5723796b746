`timescale 1ns/1ps

module norfork_arm_tb;

  localparam int STIM_WORDS  = 8192;
  localparam int EXP_WORDS   = 4096;
  localparam int MAX_PACKETS = 64;
  localparam int FIT_TIMEOUT = 200000;

  localparam logic [31:0] STIM_MAGIC   = 32'h4E525354;
  localparam logic [31:0] EXPECT_MAGIC = 32'h4E524558;

  // clocks and resets
  real  period_ns = 0.84175;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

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

  string case_name = "small";
  int    errors = 0;
  int    cyc = 0;
  int    max_cycles = 3000000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.84175;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, message);
    if (errors >= 20) finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in case %s", errors, case_name);
    end
    $finish;
  endtask

  // case files
  logic [31:0] stim [STIM_WORDS];
  logic [31:0] expect_words [EXP_WORDS];
  int          frame_at [64];
  int          config_count = 0;
  int          frame_count = 0;
  int          packet_count = 0;

  task automatic load_case();
    int at;
    $readmemh({"tests/cases/", case_name, "/stim.hex"}, stim);
    $readmemh({"tests/cases/", case_name, "/expect.hex"}, expect_words);
    if (stim[0] !== STIM_MAGIC || expect_words[0] !== EXPECT_MAGIC) begin
      fail($sformatf("case %s: stim.hex or expect.hex missing or without its start word", case_name));
      finish_run();
    end
    config_count = int'(stim[1]);
    at = 2 + 2 * config_count;
    frame_count = int'(stim[at]);
    at++;
    for (int f = 0; f < frame_count; f++) begin
      frame_at[f] = at;
      at += 6 + 2 * int'(stim[at + 5]);
    end
    packet_count = int'(expect_words[1]);
    if (packet_count > MAX_PACKETS || frame_count != packet_count + 1) begin
      fail($sformatf("case %s: %0d frames and %0d packets, expected one packet for every frame after the first",
                     case_name, frame_count, packet_count));
      finish_run();
    end
  endtask

  // pixels of the own pair, as the reference model draws them
  function automatic logic [31:0] lowbias32(input logic [31:0] key);
    logic [31:0] x;
    x = key;
    x ^= x >> 16;
    x = x * 32'h7FEB352D;
    x ^= x >> 15;
    x = x * 32'h846CA68B;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic logic [255:0] own_pixels(input logic [7:0] frame, input logic [10:0] row,
                                              input int beat, input logic [7:0] threshold,
                                              input logic [15:0] base, input logic [3:0] shift);
    logic [255:0] word;
    logic [31:0] key, x;
    int disparity, noise;
    for (int k = 0; k < 8; k++) begin
      key = {frame, 24'h0} ^ {9'h0, row, 12'h0} ^ (32'(beat) << 3) ^ 32'(k);
      x = lowbias32(key);
      noise = int'($signed(x[23:16])) >>> shift;
      if (x[15:8] < threshold) disparity = int'(base) + (int'(x[31:24]) << 3);
      else disparity = int'(base) + noise;
      if (disparity < 0) disparity = 0;
      if (disparity > 65535) disparity = 65535;
      word[32*k +: 32] = {x[31:24], x[7:0], disparity[15:0]};
    end
    return word;
  endfunction

  // frame controller, seen from inside
  int   fits_done = 0;
  int   aligned = 0;
  int   open_collect = 0;
  logic fit_done_seen;

  always @(posedge clk) begin
    if (dut.u_intake.u_frame_ctrl.rst === 1'b0) begin
      if (dut.u_intake.u_frame_ctrl.fit_done === 1'b1) fits_done++;
      if (dut.u_intake.u_frame_ctrl.collecting === 1'b1 && dut.u_intake.u_frame_ctrl.solver_clk_en === 1'b1)
        open_collect++;
    end
    if (cyc > max_cycles) begin
      fail("watchdog: the run took too many cycles");
      finish_run();
    end
    cyc++;
  end

  // profile stream
  logic [31:0] got_words [MAX_PACKETS][21];
  int          packets_got = 0;
  int          word_index = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && prof_valid === 1'b1 && prof_ready === 1'b1) begin
      if (prof_last !== (word_index == 20)) fail($sformatf("prof_last is %b on word %0d", prof_last, word_index));
      if (packets_got < MAX_PACKETS) got_words[packets_got][word_index] = prof_data;
      if (word_index == 20) begin
        packets_got++;
        word_index = 0;
      end else begin
        word_index++;
      end
    end
  end

  // register ring, one node, each byte back one ring_clk cycle later
  task automatic ring_packet(input logic [7:0] command, input logic [7:0] address,
                             input logic [31:0] data, output logic [55:0] response);
    logic [55:0] bytes;
    bytes = {data, address, command, 8'h00};
    response = '0;
    for (int i = 0; i <= 7; i++) begin
      @(negedge ring_clk);
      if (i > 0) begin
        if (ring_out_valid !== 1'b1) fail($sformatf("ring packet %h %h: byte %0d never came back", command, address, i - 1));
        response[8*(i-1) +: 8] = ring_out_data;
      end
      ring_in_valid = i < 7;
      ring_in_last = i == 6;
      ring_in_data = i < 7 ? bytes[8*i +: 8] : 8'h00;
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [55:0] response;
    ring_packet(8'h01, address, data, response);
    if (response !== {data, address, 8'h81, 8'hFF})
      fail($sformatf("write of %h to %h: response %h", data, address, response));
  endtask

  task automatic commit(input logic [7:0] command);
    logic [55:0] response;
    ring_packet(command, 8'h00, 32'h0, response);
    if (response[15:0] !== {command | 8'h80, 8'hFF})
      fail($sformatf("commit %h: response %h", command, response[15:0]));
  endtask

  int lanes = 0;

  task automatic wait_configured();
    logic [55:0] response;
    for (int i = 0; i < 40; i++) begin
      ring_packet(8'h02, 8'h01, 32'h0, response);
      if ((response[55:24] & 32'h12) === 32'h10) begin
        lanes = response[29] ? 4 : 2;
        return;
      end
    end
    fail("STATUS never showed an active configuration");
    finish_run();
  endtask

  // pixel bus
  task automatic bus_put(input logic valid, input logic [255:0] data, input logic [1:0] pair,
                         input logic [10:0] row, input logic [7:0] frame, input logic sol,
                         input logic eof);
    bus_in_valid = valid;
    bus_in_data = data;
    bus_in_pair = pair;
    bus_in_row = row;
    bus_in_frame = frame;
    bus_in_sol = sol;
    bus_in_eof = eof;
  endtask

  task automatic bus_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      bus_in_valid = 1'b0;
    end
  endtask

  // each own beat is followed by one beat of each other pair, and with
  // first_now the first own beat goes out at the negedge already reached
  task automatic send_row(input logic [1:0] own_pair, input logic [7:0] frame, input logic [31:0] r0,
                          input logic [31:0] r1, input bit eof_last, input bit first_now);
    logic [255:0] data;
    logic [10:0] row;
    int beats;
    logic sol, eof;
    row = r0[10:0];
    beats = int'(r0[23:16]);
    for (int b = 0; b < beats; b++) begin
      data = own_pixels(frame, row, b, r0[31:24], r1[15:0], r1[19:16]);
      sol = b == 0;
      eof = eof_last && b == beats - 1;
      if (!(first_now && b == 0)) @(negedge clk);
      bus_put(1'b1, data, own_pair, row, frame, sol, eof);
      @(negedge clk);
      bus_put(1'b1, ~data, own_pair + 2'd1, row, frame, sol, eof);
      @(negedge clk);
      bus_put(1'b1, {data[127:0], data[255:128]}, own_pair + 2'd2, row, frame, sol, eof);
      @(negedge clk);
      bus_put(1'b1, data ^ {8{32'h5AA55AA5}}, own_pair + 2'd3, row, frame, sol, eof);
    end
  endtask

  // from the third frame on, the first own beat is put on bus_in in the
  // cycle of fit_done, so that the frame starts in the first armed cycle
  // while the solver gate is still open
  task automatic play_frame(input int frame_index, input logic [1:0] own_pair);
    int at, rows, fits_before, waited;
    logic [7:0] frame;
    bit aligned_frame;
    at = frame_at[frame_index];
    frame = stim[at][7:0];
    rows = int'(stim[at + 5]);
    aligned_frame = frame_index >= 2;
    fits_before = fits_done;
    reg_write(8'h20, {16'h0, stim[at + 1][15:0]});
    commit(8'h04);
    if (aligned_frame) begin
      if (fits_done != fits_before || fits_done != frame_index - 2)
        fail($sformatf("frame %h: %0d fits done before the wait, expected %0d", frame,
                       fits_done, frame_index - 2));
      waited = 0;
      @(negedge clk);
      bus_in_valid = 1'b0;
      while (dut.u_intake.u_frame_ctrl.fit_done !== 1'b1 && waited < FIT_TIMEOUT) begin
        @(negedge clk);
        bus_in_valid = 1'b0;
        waited++;
      end
      if (waited >= FIT_TIMEOUT) begin
        fail($sformatf("frame %h: no fit_done within %0d cycles", frame, FIT_TIMEOUT));
        finish_run();
      end
      aligned++;
      $display("frame %h: first own beat on bus_in in the fit_done cycle %0d", frame, cyc);
    end else begin
      bus_idle(int'(stim[at + 2]));
    end
    for (int r = 0; r < rows; r++) begin
      send_row(own_pair, frame, stim[at + 6 + 2 * r], stim[at + 7 + 2 * r], stim[at + 4][0] && r == rows - 1,
               aligned_frame && r == 0);
      bus_idle(int'(stim[at + 3]));
    end
  endtask

  int packets_equal = 0;

  task automatic compare_packets();
    logic [31:0] want;
    int wait_cycles;
    bit equal;
    wait_cycles = 0;
    while (packets_got < packet_count && wait_cycles < FIT_TIMEOUT) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (packets_got != packet_count)
      fail($sformatf("%0d profile packets arrived, %0d expected", packets_got, packet_count));
    for (int p = 0; p < packets_got && p < packet_count; p++) begin
      equal = 1'b1;
      for (int w = 0; w < 21 && equal; w++) begin
        want = expect_words[2 + 21 * p + w];
        if (got_words[p][w] !== want) begin
          fail($sformatf("packet %0d word %0d is %h, expected %h", p, w, got_words[p][w], want));
          equal = 1'b0;
        end
      end
      if (equal) packets_equal++;
    end
  endtask

  initial begin
    logic [1:0] own_pair;
    int at;
    void'($value$plusargs("case=%s", case_name));
    $display("case %s clk period %0.5f ns", case_name, period_ns);
    load_case();

    // power-up, ring first
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);

    // configuration
    own_pair = 2'd0;
    at = 2;
    for (int i = 0; i < config_count; i++) begin
      reg_write(stim[at][7:0], stim[at + 1]);
      if (stim[at][7:0] == 8'h04) own_pair = stim[at + 1][1:0];
      at += 2;
    end
    commit(8'h03);
    wait_configured();

    for (int f = 0; f < frame_count; f++) play_frame(f, own_pair);
    compare_packets();
    bus_idle(20);

    $display("arm: lanes %0d, %0d frames started in the fit_done cycle, %0d collection cycles with the solver gate open, %0d of %0d packets equal to the model's",
             lanes, aligned, open_collect, packets_equal, packet_count);
    if (aligned != frame_count - 2) fail($sformatf("%0d frames aligned, expected %0d", aligned, frame_count - 2));
    if (open_collect != aligned)
      fail($sformatf("%0d collection cycles with the solver gate open, expected one for each aligned frame",
                     open_collect));
    finish_run();
  end

endmodule
