`timescale 1ns/1ps

module norfork_tb;

  localparam int STIM_WORDS  = 8192;
  localparam int EXP_WORDS   = 4096;
  localparam int MAX_FRAMES  = 64;
  localparam int MAX_PACKETS = 64;

  localparam int ZONE_RUN   = 0;
  localparam int ZONE_EDGE  = 1;
  localparam int ZONE_RESET = 2;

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

  // the block is built with two fit lanes, so STATUS bit 5 reads 0; a
  // separate four-lane build of the project's own passes +lanes=4
  logic [31:0] LANES_BIT = 32'h0000_0000;
  int          lanes_built = 2;

  // run control
  string test_name = "";
  string case_root = "tests/cases";
  int    seed = 1;
  int    errors = 0;
  int    max_cycles = 2000000;
  int    cyc = 0;
  int    rcyc = 0;
  logic [31:0] rng_state = 32'h2545F491;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.84175;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  function automatic logic [31:0] rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  function automatic logic [255:0] rnd_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = rnd();
    return value;
  endfunction

  // errors are listed as they come and raised once at the end, because the
  // simulator stops at the first $error
  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d ring cycle %0d: %s", cyc, rcyc, message);
    if (errors >= 20) finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  // register map
  function automatic logic [31:0] reg_reset(input logic [7:0] address);
    case (address)
      8'h00: return 32'h4E525054;
      8'h01: return LANES_BIT;
      8'h05: return 32'd600;
      8'h06: return 32'd1000;
      8'h07: return 32'd240;
      8'h08: return 32'd128;
      8'h09: return 32'd16;
      8'h0A: return 32'd65535;
      8'h0B: return 32'd6720;
      8'h0C: return 32'd300;
      8'h0D: return 32'd540;
      8'h0E: return 32'd1300;
      8'h0F: return 32'd300;
      8'h10: return 32'd200;
      8'h11: return 32'd83886;
      8'h12: return 32'h39D1B717;
      8'h13: return 32'h358637BD;
      8'h14: return 32'h3F800000;
      8'h15: return 32'h42C80000;
      8'h17: return 32'h49742400;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(input logic [7:0] address);
    case (address)
      8'h04: return 32'h3;
      8'h05, 8'h06, 8'h0D: return 32'h7FF;
      8'h07, 8'h08: return 32'hFF;
      8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0E, 8'h0F, 8'h10, 8'h20: return 32'hFFFF;
      8'h11: return 32'hFFFFFF;
      8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: return 32'hFFFFFFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit reg_mapped(input logic [7:0] address);
    return address == 8'h00 || address == 8'h01 || (address >= 8'h04 && address <= 8'h17) ||
           address == 8'h20;
  endfunction

  // case files
  logic [31:0] stim [STIM_WORDS];
  logic [31:0] expect_words [EXP_WORDS];
  int          config_count = 0;
  int          frame_count = 0;
  int          packet_count = 0;
  int          frame_at [MAX_FRAMES];
  logic [31:0] config_value [256];
  int          band_first = 600;
  int          band_last = 1000;
  int          beats_per_row = 240;
  logic [1:0]  case_pair = 2'd0;

  task automatic load_case(input string name);
    int at;
    for (int i = 0; i < STIM_WORDS; i++) stim[i] = '0;
    for (int i = 0; i < EXP_WORDS; i++) expect_words[i] = '0;
    $readmemh({case_root, "/", name, "/stim.hex"}, stim);
    $readmemh({case_root, "/", name, "/expect.hex"}, expect_words);
    if (stim[0] !== STIM_MAGIC) begin
      fail($sformatf("case %s: stim.hex missing or without its start word", name));
      finish_run();
    end
    if (expect_words[0] !== EXPECT_MAGIC) begin
      fail($sformatf("case %s: expect.hex missing or without its start word", name));
      finish_run();
    end
    for (int a = 0; a < 256; a++) config_value[a] = reg_reset(8'(a));
    config_count = int'(stim[1]);
    at = 2;
    for (int i = 0; i < config_count; i++) begin
      config_value[stim[at][7:0]] = stim[at + 1];
      at += 2;
    end
    frame_count = int'(stim[at]);
    at++;
    if (frame_count > MAX_FRAMES) begin
      fail("case has more frames than the bench holds");
      finish_run();
    end
    for (int f = 0; f < frame_count; f++) begin
      frame_at[f] = at;
      at += 6 + 2 * int'(stim[at + 5]);
    end
    if (at > STIM_WORDS) begin
      fail("stim.hex is longer than the bench holds");
      finish_run();
    end
    packet_count = int'(expect_words[1]);
    if (2 + 21 * packet_count > EXP_WORDS || packet_count > MAX_PACKETS) begin
      fail("expect.hex is longer than the bench holds");
      finish_run();
    end
    band_first    = int'(config_value[8'h05][10:0]);
    band_last     = int'(config_value[8'h06][10:0]);
    beats_per_row = int'(config_value[8'h07][7:0]);
    case_pair     = config_value[8'h04][1:0];
    $display("case %s: %0d writes, %0d frames, %0d packets, pair %0d, band %0d to %0d",
             name, config_count, frame_count, packet_count, case_pair, band_first, band_last);
  endtask

  function automatic logic [31:0] expected_word(input int packet, input int word);
    return expect_words[2 + 21 * packet + word];
  endfunction

  function automatic int frame_cycles(input int frame);
    int at, cycles;
    at = frame_at[frame];
    cycles = int'(stim[at + 2]) + 200;
    for (int r = 0; r < int'(stim[at + 5]); r++)
      cycles += 4 * int'(stim[at + 6 + 2 * r][23:16]) + int'(stim[at + 3]);
    return cycles;
  endfunction

  function automatic int case_cycles();
    int cycles = 0;
    for (int f = 0; f < frame_count; f++) cycles += frame_cycles(f);
    return cycles;
  endfunction

  // pixels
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

  // clk domain monitor
  int          clk_fall = 0;
  int          clk_rise = -1;
  logic        rst_seen = 1'b0;
  logic [279:0] bus_history [4];
  logic [279:0] bus_seen;
  logic        seen_valid, seen_last;
  logic [31:0] seen_data;
  logic        hold_pending = 1'b0;
  logic        hold_last = 1'b0;
  logic [31:0] hold_data = '0;
  logic        bus_check_on = 1'b1;

  int          word_index = 0;
  int          packets_got = 0;
  int          packets_cut = 0;
  logic        first_after_reset = 1'b1;
  int          expect_pair = -1;
  logic [31:0] current_words [21];
  int          current_cycles [21];
  logic [31:0] got_words [MAX_PACKETS][21];
  int          got_cycles [MAX_PACKETS][21];

  // the cycle on either side of the reset window is only checked when valid,
  // because the first reset edge may be the second or the third after rst_n falls
  function automatic int clk_zone(input int c);
    if (clk_rise < clk_fall) begin
      if (c <= clk_fall + 1) return ZONE_RUN;
      if (c == clk_fall + 2) return ZONE_EDGE;
      return ZONE_RESET;
    end
    if (c <= clk_fall + 2) return ZONE_EDGE;
    if (c <= clk_rise + 7) return ZONE_RESET;
    if (c == clk_rise + 8) return ZONE_EDGE;
    return ZONE_RUN;
  endfunction

  always @(negedge clk) begin
    bus_seen = {bus_out_valid, bus_out_data, bus_out_pair, bus_out_row, bus_out_frame,
                bus_out_sol, bus_out_eof};
    seen_valid = prof_valid;
    seen_last = prof_last;
    seen_data = prof_data;
  end

  always @(posedge clk) begin
    logic [279:0] bus_now;
    int zone;

    if (rst_n === 1'b0 && rst_seen) clk_fall = cyc;
    if (rst_n === 1'b1 && !rst_seen) clk_rise = cyc;
    rst_seen = rst_n;
    zone = clk_zone(cyc);
    bus_now = {bus_in_valid, bus_in_data, bus_in_pair, bus_in_row, bus_in_frame, bus_in_sol,
               bus_in_eof};

    if (cyc >= 4) begin
      // bus pipeline, every bit
      if (zone == ZONE_RUN && bus_check_on) begin
        assert (bus_seen === bus_history[(cyc - 3) & 3])
        else fail($sformatf("bus_out differs from bus_in three cycles earlier (valid %b, expected %b, differing bits %h)",
                            bus_seen[279], bus_history[(cyc - 3) & 3][279],
                            bus_seen ^ bus_history[(cyc - 3) & 3]));
      end else if (zone == ZONE_EDGE && bus_check_on) begin
        if (bus_seen[279] !== 1'b0)
          assert (bus_seen === bus_history[(cyc - 3) & 3])
          else fail("bus_out_valid at a reset edge carries no earlier beat");
      end else if (zone == ZONE_RESET) begin
        assert (bus_seen[279] === 1'b0) else fail("bus_out_valid is not 0 during the clk reset");
      end

      // profile stream
      if (zone == ZONE_RESET) begin
        assert (seen_valid === 1'b0) else fail("prof_valid is not 0 during the clk reset");
        hold_pending = 1'b0;
        if (word_index != 0) begin
          packets_cut++;
          word_index = 0;
        end
        first_after_reset = 1'b1;
      end else begin
        if (zone == ZONE_RUN) begin
          assert (!$isunknown(seen_valid)) else fail("prof_valid is unknown");
          if (hold_pending)
            assert (seen_valid === 1'b1 && seen_data === hold_data && seen_last === hold_last)
            else fail("prof_valid fell or the word changed before it was taken");
        end
        if (seen_valid === 1'b1 && prof_ready === 1'b1) take_word(seen_data, seen_last, cyc);
        hold_pending = seen_valid === 1'b1 && prof_ready !== 1'b1;
        hold_data = seen_data;
        hold_last = seen_last;
      end
    end

    bus_history[cyc & 3] = bus_now;
    if (cyc > max_cycles) begin
      fail("watchdog: the run took too many cycles");
      finish_run();
    end
    cyc++;
  end

  task automatic take_word(input logic [31:0] data, input logic last, input int c);
    current_words[word_index] = data;
    current_cycles[word_index] = c;
    if (last !== (word_index == 20))
      fail($sformatf("prof_last is %b on word %0d", last, word_index));
    if (word_index == 0) begin
      if (data[31:24] !== 8'hC5) fail($sformatf("word 0 %h has no start code", data));
      if (data[15:13] < 3'd1 || data[15:13] > 3'd4) fail($sformatf("word 0 %h: passes out of range", data));
      if (data[10] !== first_after_reset)
        fail($sformatf("word 0 %h: bit 10 is %b, first profile after a clk reset %b", data, data[10],
                       first_after_reset));
      if (expect_pair >= 0 && data[9:8] !== 2'(expect_pair))
        fail($sformatf("word 0 %h: PAIR_ID field is not %0d", data, expect_pair));
      first_after_reset = 1'b0;
    end
    if (word_index == 20) begin
      if (data[15] !== 1'b0) fail($sformatf("word 20 %h: bit 15 is set", data));
      if (data[13:0] > 14'd8192) fail($sformatf("word 20 %h: more than 8,192 samples", data));
    end
    if (last === 1'b1 || word_index == 20) begin
      if (word_index == 20 && packets_got < MAX_PACKETS) begin
        for (int w = 0; w < 21; w++) begin
          got_words[packets_got][w] = current_words[w];
          got_cycles[packets_got][w] = current_cycles[w];
        end
        packets_got++;
      end
      word_index = 0;
    end else begin
      word_index++;
    end
  endtask

  // ring domain monitor
  int          ring_fall = 0;
  int          ring_rise = -1;
  logic        ring_rst_seen = 1'b0;
  logic [9:0]  ring_seen;
  logic        ring_check_on = 1'b1;
  logic        ring_prev_valid = 1'b0;
  logic        predict_valid = 1'b0;
  logic        predict_last = 1'b0;
  logic [7:0]  predict_data = '0;
  int          predict_kind = 0;
  logic [7:0]  predict_command = '0;
  int          ring_index = 0;
  logic        ring_addressed = 1'b0;
  logic [7:0]  ring_command = '0;
  logic        ring_discard = 1'b0;
  int          capture_cycle [$];
  logic [8:0]  capture_byte [$];
  logic        ring_lock = 1'b0;

  function automatic int ring_zone(input int c);
    if (ring_rise < ring_fall) begin
      if (c <= ring_fall + 1) return ZONE_RUN;
      if (c == ring_fall + 2) return ZONE_EDGE;
      return ZONE_RESET;
    end
    if (c <= ring_fall + 2) return ZONE_EDGE;
    if (c <= ring_rise + 5) return ZONE_RESET;
    if (c == ring_rise + 6) return ZONE_EDGE;
    return ZONE_RUN;
  endfunction

  always @(negedge ring_clk) ring_seen = {ring_out_valid, ring_out_last, ring_out_data};

  always @(posedge ring_clk) begin
    int zone;
    logic [7:0] byte_in;

    if (ring_rst_n === 1'b0 && ring_rst_seen) ring_fall = rcyc;
    if (ring_rst_n === 1'b1 && !ring_rst_seen) ring_rise = rcyc;
    ring_rst_seen = ring_rst_n;
    zone = ring_zone(rcyc);

    // forwarding of the byte taken one cycle earlier
    if (rcyc >= 3) begin
      if (zone == ZONE_RESET) begin
        assert (ring_seen[9] === 1'b0) else fail("ring_out_valid is not 0 during the ring reset");
      end else if (zone == ZONE_RUN && ring_check_on) begin
        check_ring_byte();
      end
      if (zone == ZONE_RUN && ring_seen[9] === 1'b1) begin
        capture_cycle.push_back(rcyc);
        capture_byte.push_back(ring_seen[8:0]);
      end
    end

    // prediction for the next cycle
    byte_in = ring_in_data;
    predict_valid = 1'b0;
    predict_last = 1'b0;
    predict_kind = 0;
    if ((ring_rise < ring_fall && rcyc > ring_fall) || (ring_rise >= ring_fall && rcyc < ring_rise + 6)) begin
      ring_index = 0;
      ring_discard = 1'b0;
    end else begin
      if (rcyc == ring_rise + 6 && ring_prev_valid) ring_discard = 1'b1;
      if (ring_in_valid !== 1'b1) begin
        ring_index = 0;
        ring_discard = 1'b0;
      end else if (!ring_discard) begin
        predict_valid = 1'b1;
        predict_last = ring_in_last;
        predict_data = byte_in;
        case (ring_index)
          0: begin
            ring_addressed = byte_in == 8'h00;
            if (byte_in != 8'h00 && byte_in != 8'hFF) predict_data = byte_in - 8'd1;
            else predict_data = 8'hFF;
          end
          1: begin
            ring_command = byte_in;
            if (ring_addressed) begin
              predict_kind = 1;
              predict_command = byte_in;
            end
          end
          2: ;
          3, 4, 5, 6: if (ring_addressed && ring_command == 8'h02) predict_kind = 2;
          default: predict_kind = 2;
        endcase
        ring_index = ring_in_last === 1'b1 ? 0 : ring_index + 1;
      end
    end
    ring_prev_valid = ring_in_valid === 1'b1;
    rcyc++;
  end

  task automatic check_ring_byte();
    if (ring_seen[9] !== predict_valid) begin
      fail($sformatf("ring_out_valid is %b, expected %b", ring_seen[9], predict_valid));
    end else if (predict_valid) begin
      if (ring_seen[8] !== predict_last)
        fail($sformatf("ring_out_last is %b, expected %b", ring_seen[8], predict_last));
      case (predict_kind)
        0: if (ring_seen[7:0] !== predict_data)
             fail($sformatf("ring_out_data is %h, expected %h", ring_seen[7:0], predict_data));
        1: begin
          if (ring_seen[7] !== 1'b1 || ring_seen[5:0] !== predict_command[5:0])
            fail($sformatf("response command %h to request %h", ring_seen[7:0], predict_command));
          else if (predict_command != 8'h03 && predict_command != 8'h04 &&
                   ring_seen[6] !== predict_command[6])
            fail($sformatf("response command %h to request %h", ring_seen[7:0], predict_command));
        end
        default: if ($isunknown(ring_seen[7:0])) fail("ring_out_data is unknown");
      endcase
    end
  endtask

  // ring master
  task automatic ring_wait_cycle(input int cycle);
    while (rcyc < cycle) @(negedge ring_clk);
  endtask

  task automatic ring_drive(input logic [55:0] bytes, input int count, input int last_at,
                            output int first_cycle);
    @(negedge ring_clk);
    first_cycle = rcyc;
    for (int i = 0; i < count; i++) begin
      ring_in_valid = 1'b1;
      ring_in_last = i == last_at;
      ring_in_data = bytes[8*i +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_last = 1'b0;
  endtask

  task automatic ring_collect(input int first_cycle, input int count, output logic [55:0] bytes,
                              output int got);
    bytes = '0;
    got = 0;
    ring_wait_cycle(first_cycle + count + 1);
    while (capture_cycle.size() > 0 && capture_cycle[0] < first_cycle + 1) begin
      void'(capture_cycle.pop_front());
      void'(capture_byte.pop_front());
    end
    while (capture_cycle.size() > 0 && capture_cycle[0] <= first_cycle + count) begin
      if (capture_cycle[0] == first_cycle + 1 + got && got < 7)
        bytes[8*got +: 8] = capture_byte[0][7:0];
      got++;
      void'(capture_cycle.pop_front());
      void'(capture_byte.pop_front());
    end
  endtask

  // one process sends every ring packet, so that its tasks stand once
  logic        agent_request = 1'b0;
  logic [55:0] agent_bytes = '0;
  logic [55:0] agent_response = '0;
  int          agent_got = 0;

  initial begin
    int first_cycle;
    forever begin
      wait (agent_request);
      ring_drive(agent_bytes, 7, 6, first_cycle);
      ring_collect(first_cycle, 7, agent_response, agent_got);
      agent_request = 1'b0;
    end
  end

  task automatic ring_packet(input logic [7:0] hop, input logic [7:0] command,
                             input logic [7:0] address, input logic [31:0] data,
                             output logic [55:0] response);
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1'b1;
    agent_bytes = {data, address, command, hop};
    agent_request = 1'b1;
    wait (!agent_request);
    response = agent_response;
    ring_lock = 1'b0;
    if (agent_got != 7)
      fail($sformatf("ring packet %h %h %h: %0d bytes came back, not 7", hop, command, address, agent_got));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [55:0] response;
    ring_packet(8'h00, 8'h01, address, data, response);
    if (response !== {data, address, 8'h81, 8'hFF})
      fail($sformatf("write of %h to %h: response %h", data, address, response));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [55:0] response;
    ring_packet(8'h00, 8'h02, address, 32'h0, response);
    if (response[23:0] !== {address, 8'h82, 8'hFF})
      fail($sformatf("read of %h: response %h", address, response));
    data = response[55:24];
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  task automatic commit(input logic [7:0] command, input bit taken);
    logic [55:0] response;
    logic [7:0] answer;
    ring_packet(8'h00, command, 8'h00, 32'h0, response);
    answer = taken ? (command | 8'h80) : (command | 8'hC0);
    if (response[15:0] !== {answer, 8'hFF})
      fail($sformatf("commit %h: response command %h, expected %h", command, response[15:8], answer));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int tries,
                             input string what);
    logic [31:0] status;
    for (int i = 0; i < tries; i++) begin
      reg_read(8'h01, status);
      if ((status & mask) === value) return;
    end
    fail($sformatf("STATUS %h never reached %s", status, what));
  endtask

  // resets
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    prof_ready = 1'b1;
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    reg_expect(8'h01, LANES_BIT);
  endtask

  task automatic clk_reset(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic configure();
    int at = 2;
    for (int i = 0; i < config_count; i++) begin
      reg_write(stim[at][7:0], stim[at + 1]);
      at += 2;
    end
    commit(8'h03, 1'b1);
    wait_status(32'h12, 32'h10, 40, "an active configuration");
    expect_pair = int'(case_pair);
  endtask

  // pixel bus
  logic [1:0] own_pair = 2'd0;
  bit         noisy_bus = 1'b0;
  int         band_beat_cycle [MAX_FRAMES];
  int         frame_number_override = -1;
  int         rows_limit = -1;
  bit         skip_ego = 1'b0;
  int         early_frame = -1;
  int         early_row = -1;
  int         hook_frame = -1;
  int         hook_row = -1;
  int         hook_id = 0;

  task automatic bus_put(input logic valid, input logic [255:0] data, input logic [1:0] pair,
                         input logic [10:0] row, input logic [7:0] frame, input logic sol,
                         input logic eof);
    @(negedge clk);
    bus_in_valid = valid;
    bus_in_data = data;
    bus_in_pair = pair;
    bus_in_row = row;
    bus_in_frame = frame;
    bus_in_sol = sol;
    bus_in_eof = eof;
  endtask

  task automatic bus_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      if (noisy_bus) begin
        logic [31:0] r;
        r = rnd();
        bus_put(1'b0, rnd_wide(), r[1:0], r[12:2], r[20:13], r[21], r[22]);
      end else begin
        @(negedge clk);
        bus_in_valid = 1'b0;
      end
    end
  endtask

  // a beat of another pair, every field random
  task automatic bus_other(input logic [1:0] pair);
    logic [31:0] r;
    r = rnd();
    bus_put(1'b1, rnd_wide(), pair, r[10:0], r[18:11], r[19], r[20]);
  endtask

  task automatic send_row(input int frame_index, input logic [7:0] frame, input logic [31:0] r0,
                          input logic [31:0] r1, input bit eof_last, input bit early_beat);
    logic [255:0] data;
    logic [10:0] row;
    int beats;
    bit in_band;
    row = r0[10:0];
    beats = int'(r0[23:16]);
    in_band = int'(row) >= band_first && int'(row) <= band_last;
    for (int b = 0; b < beats; b++) begin
      data = own_pixels(frame, row, b, r0[31:24], r1[15:0], r1[19:16]);
      bus_put(1'b1, data, own_pair, row, frame, b == 0, eof_last && b == beats - 1);
      if (in_band) band_beat_cycle[frame_index] = cyc;
      for (int s = 1; s < 4; s++) begin
        if (early_beat && b == beats - 1 && s == 1)
          bus_put(1'b1, rnd_wide(), own_pair, row, frame, 1'b0, 1'b0);
        else if (noisy_bus)
          bus_other(own_pair + 2'(s));
        else
          case (s)
            1: bus_put(1'b1, ~data, own_pair + 2'd1, row, frame, b == 0, eof_last && b == beats - 1);
            2: bus_put(1'b1, {data[127:0], data[255:128]}, own_pair + 2'd2, row, frame, b == 0,
                       eof_last && b == beats - 1);
            default: bus_put(1'b1, data ^ {8{32'h5AA55AA5}}, own_pair + 2'd3, row, frame, b == 0,
                             eof_last && b == beats - 1);
          endcase
      end
    end
  endtask

  // one process replays every frame, so that its tasks stand once
  logic player_request = 1'b0;
  int   player_frame = 0;

  initial begin
    forever begin
      wait (player_request);
      play_frame(player_frame);
      player_request = 1'b0;
    end
  end

  task automatic replay_frame(input int frame_index);
    player_frame = frame_index;
    player_request = 1'b1;
    wait (!player_request);
  endtask

  task automatic play_frame(input int frame_index);
    int at, gap, blank, rows;
    logic [7:0] frame;
    logic [31:0] flags;
    at = frame_at[frame_index];
    frame = frame_number_override >= 0 ? 8'(frame_number_override) : stim[at][7:0];
    gap = int'(stim[at + 2]);
    blank = int'(stim[at + 3]);
    flags = stim[at + 4];
    rows = int'(stim[at + 5]);
    band_beat_cycle[frame_index] = -1;
    if (!skip_ego) begin
      reg_write(8'h20, {16'h0, stim[at + 1][15:0]});
      commit(8'h04, 1'b1);
    end
    bus_idle(gap);
    for (int r = 0; r <= rows; r++) begin
      if (hook_frame == frame_index && hook_row == r) run_hook();
      if (r == rows || (rows_limit >= 0 && r >= rows_limit)) break;
      send_row(frame_index, frame, stim[at + 6 + 2 * r], stim[at + 7 + 2 * r], flags[0] && r == rows - 1,
               early_frame == frame_index && early_row == r);
      bus_idle(blank);
    end
  endtask

  task automatic replay_all();
    for (int f = 0; f < frame_count; f++) replay_frame(f);
  endtask

  task automatic wait_packets(input int count, input int cycles);
    int limit = cyc + cycles;
    while (packets_got < count && cyc < limit) @(negedge clk);
    if (packets_got < count)
      fail($sformatf("%0d profile packets arrived, %0d expected", packets_got, count));
  endtask

  // compare got packet `got` with expected packet `packet`, header and word 20 patched
  task automatic compare_packet(input int got, input int packet, input logic [31:0] header_mask,
                                input logic [31:0] header_set, input logic [31:0] status_set);
    logic [31:0] want;
    if (got >= packets_got) begin
      fail($sformatf("packet %0d never arrived", got));
      return;
    end
    for (int w = 0; w < 21; w++) begin
      want = expected_word(packet, w);
      if (w == 0) want = (want & ~header_mask) | header_set;
      if (w == 20) want = want | status_set;
      if (got_words[got][w] !== want) begin
        fail($sformatf("packet %0d word %0d (prof_data taken in cycle %0d) is %h, expected %h",
                       got, w, got_cycles[got][w], got_words[got][w], want));
        return;
      end
    end
  endtask

  task automatic compare_all(input int first_got);
    if (packets_got - first_got != packet_count)
      fail($sformatf("%0d packets arrived, expected %0d", packets_got - first_got, packet_count));
    for (int p = 0; p < packet_count; p++) compare_packet(first_got + p, p, 32'h0, 32'h0, 32'h0);
  endtask

  // a beat stream of the other pairs, for the cycles around a reset
  task automatic bus_others(input int cycles);
    for (int i = 0; i < cycles; i++) bus_other(own_pair + 2'(rnd_range(1, 3)));
  endtask

  function automatic int frame_index_of(input logic [7:0] frame, input int from);
    for (int f = from; f < frame_count; f++)
      if (stim[frame_at[f]][7:0] == frame) return f;
    return -1;
  endfunction

  // first row index of a frame whose row lies past the band, or the row count
  function automatic int row_after_band(input int frame_index);
    int at = frame_at[frame_index];
    for (int r = 0; r < int'(stim[at + 5]); r++)
      if (int'(stim[at + 6 + 2 * r][10:0]) > band_last) return r;
    return int'(stim[at + 5]);
  endfunction

  // hooks run inside a frame replay, between rows
  task automatic run_hook();
    case (hook_id)
      1: hook_ring_collection();
      2: hook_ring_fit();
      3: hook_clk_reset_collection();
      4: hook_clk_reset_fit();
      5: hook_ring_reset();
      6: hook_ready_low();
      7: hook_ready_high();
      8: hook_ready_mid_packet();
      9: hook_next_ego();
      default: fail($sformatf("unknown hook %0d", hook_id));
    endcase
  endtask

  // run workload, stride, sparse
  task automatic run_replay(input string name, input bit figures);
    int latency, worst, frame_index, bound, first_got;
    logic [31:0] status;
    load_case(name);
    max_cycles = cyc + case_cycles() * 2 + 100000;
    first_got = packets_got;
    power_up();
    configure();
    own_pair = case_pair;
    replay_all();
    wait_packets(first_got + packet_count, 40000);
    compare_all(first_got);

    worst = 0;
    frame_index = 0;
    for (int p = first_got; p < packets_got; p++) begin
      frame_index = frame_index_of(got_words[p][0][23:16], frame_index);
      if (frame_index < 0 || band_beat_cycle[frame_index] < 0) begin
        fail($sformatf("packet %0d: frame %0d has no road-band beat", p, got_words[p][0][23:16]));
        frame_index = 0;
      end else begin
        latency = got_cycles[p][20] - band_beat_cycle[frame_index];
        $display("frame %0d: %0d cycles from the last road-band beat to the last profile word",
                 got_words[p][0][23:16], latency);
        if (latency > worst) worst = latency;
      end
    end
    if (figures) begin
      reg_read(8'h01, status);
      bound = status[5] ? 23000 : 31200;
      $display("FIGURE latency_cycles %0d", worst);
      $display("FIGURE lanes %0d", status[5] ? 4 : 2);
      if (worst > bound)
        fail($sformatf("latency %0d cycles exceeds the bound of %0d", worst, bound));
    end
  endtask

  // run ring
  logic [1:0] ring_pair_b, ring_pair_c;

  task automatic run_ring();
    logic [55:0] response;
    logic [31:0] value, data;
    logic [7:0] unmapped [10] = '{8'h02, 8'h03, 8'h18, 8'h1F, 8'h21, 8'h40, 8'h7F, 8'h80, 8'hC0, 8'hFF};
    logic [7:0] others [9] = '{8'h00, 8'h05, 8'h41, 8'h7F, 8'h80, 8'h81, 8'h83, 8'hC2, 8'hFF};
    int first_got;

    load_case("small");
    max_cycles = case_cycles() * 3 + 200000;
    power_up();

    // reset values
    for (int a = 0; a < 256; a++)
      if (reg_mapped(8'(a))) reg_expect(8'(a), reg_reset(8'(a)));
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0);
      reg_write(unmapped[i], rnd());
      reg_expect(unmapped[i], 32'h0);
    end

    // hop counts
    ring_packet(8'h01, 8'h01, 8'h04, 32'h3, response);
    if (response !== {32'h3, 8'h04, 8'h01, 8'h00}) fail($sformatf("hop count 1 forwarded as %h", response));
    ring_packet(8'hFF, 8'h01, 8'h04, 32'h2, response);
    if (response !== {32'h2, 8'h04, 8'h01, 8'hFF}) fail($sformatf("hop count 0xFF forwarded as %h", response));
    ring_packet(8'h80, 8'h02, 8'h00, 32'h12345678, response);
    if (response !== {32'h12345678, 8'h00, 8'h02, 8'h7F}) fail($sformatf("hop count 0x80 forwarded as %h", response));
    ring_packet(8'h02, 8'h03, 8'h00, 32'h0, response);
    if (response !== {32'h0, 8'h00, 8'h03, 8'h01}) fail($sformatf("hop count 2 forwarded as %h", response));
    reg_expect(8'h04, 32'h0);
    reg_expect(8'h01, LANES_BIT);

    // commands without an action
    foreach (others[i]) begin
      ring_packet(8'h00, others[i], 8'h04, 32'h1, response);
      if (response !== {32'h1, 8'h04, others[i] | 8'h80, 8'hFF})
        fail($sformatf("command %h answered as %h", others[i], response));
    end
    reg_expect(8'h04, 32'h0);

    // every register written and read back
    for (int a = 0; a < 256; a++) begin
      if (reg_mapped(8'(a))) begin
        value = rnd();
        reg_write(8'(a), value);
        if (a <= 1) reg_expect(8'(a), reg_reset(8'(a)));
        else reg_expect(8'(a), value & reg_mask(8'(a)));
      end
    end
    reg_expect(8'h01, LANES_BIT);

    // the case's configuration over every register
    for (int a = 4; a < 8'h18; a++) reg_write(8'(a), config_value[a]);
    commit(8'h03, 1'b1);
    wait_status(32'h1F, 32'h18, 40, "a loaded configuration");
    reg_expect(8'h01, 32'h18 | LANES_BIT);
    expect_pair = int'(case_pair);
    own_pair = case_pair;

    // commits inside frames
    expect_pair = -1;
    ring_pair_b = case_pair + 2'd1;
    ring_pair_c = case_pair + 2'd2;
    first_got = packets_got;
    for (int f = 0; f < frame_count; f++) begin
      hook_frame = -1;
      if (f == 1) begin
        hook_frame = 1;
        hook_row = row_after_band(1) / 2;
        hook_id = 1;
      end
      if (f == 2) begin
        own_pair = ring_pair_b;
        hook_frame = 2;
        hook_row = int'(stim[frame_at[2] + 5]);
        hook_id = 2;
      end
      if (f == 3) own_pair = ring_pair_c;
      replay_frame(f);
      if (f == 1) wait_status(32'h02, 32'h00, 400, "the load of the commit made in a collection");
      if (f == 2) wait_status(32'h02, 32'h00, 400, "the load of the commit made in a fit");
    end
    wait_packets(packet_count, 40000);
    expect_pair = -1;
    if (packets_got - first_got != packet_count || packet_count != 3)
      fail("the ring run needs the three packets of the small case");
    compare_packet(first_got, 0, 32'h300, {22'h0, case_pair, 8'h0}, 32'h0);
    compare_packet(first_got + 1, 1, 32'h300, {22'h0, ring_pair_b, 8'h0}, 32'h0);
    compare_packet(first_got + 2, 2, 32'h300, {22'h0, ring_pair_c, 8'h0}, 32'h0);
  endtask

  // in frame 1's collection, commit pair b, try again while pending, then write c
  task automatic hook_ring_collection();
    reg_write(8'h04, {30'h0, ring_pair_b});
    commit(8'h03, 1'b1);
    reg_expect(8'h01, 32'h1A | LANES_BIT);
    commit(8'h03, 1'b0);
    reg_write(8'h04, {30'h0, ring_pair_c});
    reg_expect(8'h04, {30'h0, ring_pair_c});
    reg_expect(8'h01, 32'h1A | LANES_BIT);
  endtask

  // in frame 2's fit, commit the shadow set (pair c) and check it waits
  task automatic hook_ring_fit();
    int seen = packets_got;
    bus_idle(200);
    if (packets_got != seen || prof_valid === 1'b1) fail("the fit of frame 2 ended before the commit");
    commit(8'h03, 1'b1);
    reg_expect(8'h01, 32'h1A | LANES_BIT);
  endtask

  // run bus
  task automatic run_bus();
    int first_got, frame_one;
    load_case("small");
    max_cycles = case_cycles() * 2 + 200000;
    noisy_bus = 1'b1;
    power_up();
    configure();
    own_pair = case_pair;

    // random beats of every pair, random resets and random prof_ready
    expect_pair = -1;
    for (int phase = 0; phase < 3; phase++) begin
      int low_at, high_at;
      low_at = phase < 2 ? rnd_range(1500, 2500) : -1;
      high_at = low_at + rnd_range(8, 30);
      for (int i = 0; i < 2600; i++) begin
        logic [31:0] r;
        r = rnd();
        bus_put(r[0] | r[1], rnd_wide(), r[3:2], r[14:4], {6'h0, r[16:15]}, r[17], r[18] & r[19]);
        prof_ready = r[20] | r[21];
        if (i == low_at) rst_n = 1'b0;
        if (i == high_at) rst_n = 1'b1;
      end
    end

    // exact replay with an early own beat in the first fitted frame
    clk_reset(12);
    prof_ready = 1'b1;
    bus_others(20);
    wait_status(32'h13, 32'h10, 60, "a reloaded configuration");
    expect_pair = int'(case_pair);
    first_got = packets_got;
    frame_one = frame_index_of(expected_word(0, 0)[23:16], 0);
    early_frame = frame_one;
    early_row = row_after_band(frame_one) / 2;
    replay_all();
    early_frame = -1;
    wait_packets(first_got + packet_count, 40000);
    if (packets_got - first_got != packet_count) fail("packet count after the random traffic");
    for (int p = 0; p < packet_count; p++)
      compare_packet(first_got + p, p, 32'h0, 32'h0, p == 0 ? 32'h4000 : 32'h0);
    noisy_bus = 1'b0;
  endtask

  // run backpressure
  task automatic run_backpressure();
    int first_got;
    load_case("small");
    max_cycles = case_cycles() * 2 + 200000;
    if (packet_count < 3) begin
      fail("the backpressure run needs three packets");
      return;
    end
    power_up();
    configure();
    own_pair = case_pair;
    first_got = packets_got;
    for (int f = 0; f < frame_count; f++) begin
      hook_frame = -1;
      // ready low from the close of the first fitted frame to the rows of the third
      if (stim[frame_at[f]][7:0] == expected_word(0, 0)[23:16]) begin
        hook_frame = f;
        hook_row = row_after_band(f);
        hook_id = 6;
      end
      if (stim[frame_at[f]][7:0] == expected_word(2, 0)[23:16]) begin
        hook_frame = f;
        hook_row = 0;
        hook_id = 7;
      end
      replay_frame(f);
    end
    fork
      wait_packets(first_got + 2, 40000);
      random_ready(40000);
    join
    prof_ready = 1'b1;
    if (packets_got - first_got != 2) fail($sformatf("%0d packets arrived, 2 expected", packets_got - first_got));
    compare_packet(first_got, 0, 32'h0, 32'h0, 32'h0);
    compare_packet(first_got + 1, 2, 32'hFF, 32'h1, 32'h0);
  endtask

  task automatic random_ready(input int cycles);
    int limit = cyc + cycles;
    while (cyc < limit && packets_got < 2) begin
      @(negedge clk);
      prof_ready = rnd_range(0, 2) != 0;
    end
    prof_ready = 1'b1;
  endtask

  // take three words of the packet, then hold prof_ready low
  task automatic hook_ready_low();
    @(negedge clk);
    while (word_index < 3) @(negedge clk);
    prof_ready = 1'b0;
    if (packets_got != 0) fail("a whole packet left while prof_ready was low");
  endtask

  task automatic hook_ready_high();
    if (prof_valid !== 1'b1) fail("prof_valid fell while prof_ready was low");
    @(negedge clk);
    prof_ready = 1'b1;
  endtask

  // run clk_reset
  task automatic run_clk_reset();
    int first_got, ref_index, cut_before;
    load_case("small");
    max_cycles = case_cycles() * 6 + 300000;
    power_up();
    configure();
    own_pair = case_pair;

    // warm-up frames, exact
    ref_index = frame_index_of(expected_word(0, 0)[23:16], 0);
    for (int f = 0; f <= ref_index; f++) replay_frame(f);
    wait_packets(1, 40000);
    compare_packet(0, 0, 32'h0, 32'h0, 32'h0);

    // reset in a collection, then the rest of that frame and the next one
    if (ref_index + 2 >= frame_count) begin
      fail("the clk_reset run needs two frames after the first fitted one");
      return;
    end
    hook_frame = ref_index + 1;
    hook_row = row_after_band(ref_index + 1) / 2;
    hook_id = 3;
    first_got = packets_got;
    replay_frame(ref_index + 1);
    replay_frame(ref_index + 2);
    wait_packets(first_got + 1, 40000);
    if (packets_got - first_got != 1) fail("expected exactly one profile after the reset in a collection");
    else if (got_words[first_got][0][23:16] !== stim[frame_at[ref_index + 2]][7:0])
      fail($sformatf("the first profile after the reset is for frame %0d", got_words[first_got][0][23:16]));

    // reset in a fit of a frame that the intake does collect
    hook_frame = ref_index;
    hook_row = int'(stim[frame_at[ref_index] + 5]);
    hook_id = 4;
    first_got = packets_got;
    replay_frame(ref_index);
    hook_frame = -1;
    bus_idle(30000);
    if (packets_got != first_got) fail("a profile came from a fit cut by the clk reset");

    // from scratch, with a reset in the last packet
    first_got = packets_got;
    cut_before = packets_cut;
    hook_frame = frame_count - 1;
    hook_row = int'(stim[frame_at[frame_count - 1] + 5]);
    hook_id = 8;
    replay_all();
    hook_frame = -1;
    if (packets_got - first_got != packet_count - 1) fail("packets before the cut one");
    for (int p = 0; p < packet_count - 1; p++) compare_packet(first_got + p, p, 32'h0, 32'h0, 32'h0);
    if (packets_cut != cut_before + 1) fail("the packet in flight at the clk reset was not cut short");

    // from scratch again, exact
    wait_status(32'h13, 32'h10, 60, "a reloaded configuration");
    first_got = packets_got;
    replay_all();
    wait_packets(first_got + packet_count, 40000);
    compare_all(first_got);
  endtask

  // clk reset with bus traffic through it, STATUS bit 0, commits refused
  task automatic hook_clk_reset_collection();
    fork
      begin
        bus_others(24);
        @(negedge clk);
        rst_n = 1'b0;
        bus_others(40);
        wait (rst_n === 1'b1);
        bus_others(30);
      end
      begin
        wait (rst_n === 1'b0);
        wait_status(32'h01, 32'h01, 10, "the clk reset in bit 0");
        reg_write(8'h08, 32'hFF);
        commit(8'h03, 1'b0);
        commit(8'h04, 1'b0);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_status(32'h13, 32'h10, 60, "a reloaded configuration");
    bus_idle(300);
  endtask

  task automatic hook_clk_reset_fit();
    int seen = packets_got;
    bus_idle(300);
    if (packets_got != seen || prof_valid === 1'b1) fail("the fit ended before the clk reset");
    clk_reset(20);
    bus_idle(10);
    wait_status(32'h13, 32'h10, 60, "a reloaded configuration");
  endtask

  task automatic hook_ready_mid_packet();
    prof_ready = 1'b0;
    @(negedge clk);
    while (prof_valid !== 1'b1) @(negedge clk);
    while (word_index < 7) begin
      prof_ready = rnd_range(0, 1) == 1;
      @(negedge clk);
    end
    prof_ready = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    prof_ready = 1'b1;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    bus_idle(20);
  endtask

  // run ring_reset
  task automatic run_ring_reset();
    int first_got;
    load_case("small");
    max_cycles = case_cycles() * 3 + 200000;
    power_up();
    configure();
    own_pair = case_pair;
    hook_frame = frame_index_of(expected_word(0, 0)[23:16], 0);
    hook_row = row_after_band(hook_frame) / 2;
    hook_id = 5;
    replay_all();
    hook_frame = -1;
    wait_packets(packet_count, 40000);
    compare_all(0);

    // a clk reset now finds no committed set and waits for a commit
    clk_reset(12);
    bus_idle(400);
    for (int i = 0; i < 4; i++) reg_expect(8'h01, LANES_BIT);
    for (int a = 4; a < 8'h18; a++) reg_write(8'(a), config_value[a]);
    commit(8'h03, 1'b1);
    wait_status(32'h1F, 32'h18, 60, "a configuration after the new commit");
    first_got = packets_got;
    replay_all();
    wait_packets(first_got + packet_count, 40000);
    compare_all(first_got);
  endtask

  task automatic ring_stream(input int count, output int first_cycle);
    // back-to-back writes of PAIR_ID 3, hop counts 0 and 1 in turn
    logic [55:0] bytes;
    @(negedge ring_clk);
    first_cycle = rcyc;
    for (int i = 0; i < count; i++) begin
      bytes = {32'h3, 8'h04, 8'h01, (i / 7) % 2 == 0 ? 8'h00 : 8'h01};
      ring_in_valid = 1'b1;
      ring_in_last = i % 7 == 6;
      ring_in_data = bytes[8*(i % 7) +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_last = 1'b0;
  endtask

  task automatic hook_ring_reset();
    logic [55:0] response;
    int first_cycle, got, release_cycle;

    // reset in mid-packet, released while the packets go on
    fork
      ring_stream(28, first_cycle);
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (8) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    ring_collect(first_cycle, 28, response, got);
    if (got != 4) fail($sformatf("%0d bytes of the stream came out, 4 expected before the reset", got));
    reg_expect(8'h04, 32'h0);

    // a packet to the next instance while in reset is lost
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);

    ring_drive({32'h1, 8'h04, 8'h01, 8'h01}, 7, 6, first_cycle);
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    release_cycle = rcyc;
    ring_collect(first_cycle, 9, response, got);
    if (got != 0) fail("a packet came out of a node in ring reset");

    // a write in the first cycle after the release is taken
    ring_wait_cycle(release_cycle + 5);
    ring_drive({32'h2, 8'h04, 8'h01, 8'h00}, 7, 6, first_cycle);
    if (first_cycle != release_cycle + 6) fail("the first-cycle packet missed its cycle");
    ring_collect(first_cycle, 7, response, got);
    if (got != 7 || response !== {32'h2, 8'h04, 8'h81, 8'hFF})
      fail($sformatf("the packet in the first cycle after the ring reset came out as %h (%0d bytes)", response, got));
    reg_expect(8'h04, 32'h2);
    reg_expect(8'h01, 32'h10 | LANES_BIT);

    // broken packets execute nothing and pass on what they forwarded
    ring_drive({32'h1, 8'h04, 8'h01, 8'h00}, 4, -1, first_cycle);
    ring_collect(first_cycle, 4, response, got);
    if (got != 4 || response[31:0] !== {8'h01, 8'h04, 8'h81, 8'hFF})
      fail($sformatf("the broken packet came out as %h (%0d bytes)", response, got));
    ring_drive({32'h1, 8'h04, 8'h01, 8'h00}, 7, -1, first_cycle);
    ring_collect(first_cycle, 7, response, got);
    if (got != 7) fail("the packet without ring_in_last was not forwarded whole");
    reg_expect(8'h04, 32'h2);

    // the next instance after the reset
    ring_packet(8'h01, 8'h01, 8'h05, 32'h123, response);
    if (response !== {32'h123, 8'h05, 8'h01, 8'h00}) fail($sformatf("hop count 1 after the reset came out as %h", response));
    reg_expect(8'h05, 32'd600);
    reg_expect(8'h04, 32'h2);
  endtask

  // run intake
  task automatic run_intake();
    int fitted;
    logic [7:0] lost_frame;
    load_case("small");
    max_cycles = case_cycles() * 3 + 400000;
    power_up();
    configure();
    own_pair = case_pair;
    fitted = frame_index_of(expected_word(0, 0)[23:16], 0);

    // reference frame, then a frame cut off by the next frame number
    for (int f = 0; f < fitted; f++) replay_frame(f);
    lost_frame = 8'h80;
    while (frame_index_of(lost_frame, 0) >= 0) lost_frame++;
    frame_number_override = int'(lost_frame);
    rows_limit = row_after_band(fitted) / 2;
    replay_frame(fitted);
    frame_number_override = -1;
    rows_limit = -1;
    replay_frame(fitted);

    // the whole fitted frame once more after its profile, same number
    wait_packets(1, 40000);
    skip_ego = 1'b1;
    replay_frame(fitted);
    skip_ego = 1'b0;
    for (int f = fitted + 1; f < frame_count; f++) replay_frame(f);
    wait_packets(packet_count, 40000);
    bus_idle(20000);
    compare_all(0);

    // closing rules against the time of the profile
    for (int kind = 0; kind < 3; kind++) intake_close_frame(lost_frame + 8'(kind + 1), kind);
  endtask

  // kind 0: eof in a band row, 1: a row past the band after a short last row,
  // 2: the last beat of BAND_LAST; then a long idle that must hold the profile,
  // then band rows of the same frame that must not reopen the intake
  task automatic intake_close_frame(input logic [7:0] frame, input int kind);
    logic [31:0] r1;
    logic [10:0] row [8];
    int beats [8];
    bit eof [8];
    int count, closing, seen, idle_end;
    r1 = stim[frame_at[frame_index_of(expected_word(0, 0)[23:16], 0)] + 7];
    seen = packets_got;
    for (int r = 0; r < 8; r++) begin
      beats[r] = beats_per_row;
      eof[r] = 1'b0;
    end
    row[0] = 11'(band_first);
    case (kind)
      0: begin
        row[1] = 11'(band_first + 1);
        eof[1] = 1'b1;
        closing = 1;
      end
      1: begin
        row[1] = 11'(band_last);
        beats[1] = beats_per_row - 1;
        row[2] = 11'(band_last + 1);
        closing = 2;
      end
      default: begin
        row[1] = 11'(band_last);
        closing = 1;
      end
    endcase
    row[closing + 1] = 11'(band_first);
    row[closing + 2] = 11'(band_first + 1);
    row[closing + 3] = 11'(band_last);
    eof[closing + 3] = 1'b1;
    count = closing + 4;

    reg_write(8'h20, 32'h100);
    commit(8'h04, 1'b1);
    bus_idle(100);
    for (int r = 0; r < count; r++) begin
      send_row(0, frame, {8'h40, 8'(beats[r]), 5'h0, row[r]}, r1, eof[r], 1'b0);
      if (r == closing) begin
        idle_end = cyc + 30000;
        while (cyc < idle_end && packets_got == seen) bus_idle(1);
        if (packets_got != seen + 1)
          fail($sformatf("no profile within 30,000 cycles of the closing beat (close kind %0d)", kind));
        else if (got_words[seen][0][23:16] !== frame)
          fail($sformatf("the profile is for frame %0d, not %0d", got_words[seen][0][23:16], frame));
        bus_idle(2000);
      end else begin
        bus_idle(20);
      end
    end
    bus_idle(20000);
    if (packets_got != seen + 1)
      fail($sformatf("the intake reopened in frame %0d and sent a second profile", frame));
  endtask

  // run ego: each frame's ego motion is committed in the fit of the frame before
  task automatic run_ego();
    load_case("small");
    max_cycles = case_cycles() * 2 + 100000;
    power_up();
    configure();
    own_pair = case_pair;
    hook_id = 9;
    for (int f = 0; f < frame_count; f++) begin
      skip_ego = f > 0;
      hook_frame = f;
      hook_row = int'(stim[frame_at[f] + 5]);
      replay_frame(f);
    end
    hook_frame = -1;
    skip_ego = 1'b0;
    wait_packets(packet_count, 40000);
    compare_all(0);
  endtask

  // the ego motion of the next frame, after this frame's close
  task automatic hook_next_ego();
    if (hook_frame + 1 < frame_count) begin
      bus_idle(100);
      reg_write(8'h20, {16'h0, stim[frame_at[hook_frame + 1] + 1][15:0]});
      commit(8'h04, 1'b1);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("lanes=%d", lanes_built)) LANES_BIT = (lanes_built == 4) ? 32'h20 : 32'h0;
    rng_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (rng_state == 0) rng_state = 32'h1;
    $display("test %s seed %0d clk period %0.5f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     run_replay("workload", 1'b1);
      "stride":       run_replay("stride", 1'b0);
      "sparse": begin
        run_replay("sparse", 1'b0);
        run_replay("banks", 1'b0);
      end
      "ring":         run_ring();
      "bus":          run_bus();
      "backpressure": run_backpressure();
      "clk_reset":    run_clk_reset();
      "ring_reset":   run_ring_reset();
      "intake":       run_intake();
      "ego":          run_ego();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    bus_idle(20);
    finish_run();
  end

endmodule
