module norfork_bank_writer #(
  parameter int EPOCH_BITS = 3
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      test_enable,
  input  logic                                      in_valid,
  input  logic [3:0]                                in_segment,
  input  logic [31:0]                               in_sample,
  input  logic [EPOCH_BITS-1:0]                     in_epoch,
  input  logic [EPOCH_BITS-1:0]                     epoch,
  input  logic                                      collect_begin,
  input  logic                                      flush_next,
  output logic [norfork_pkg::SEGMENTS-1:0]          bank_wr_en,
  output logic [norfork_pkg::SEGMENTS-1:0][7:0]     bank_wr_addr,
  output logic [norfork_pkg::SEGMENTS-1:0][63:0]    bank_wr_data,
  output logic [norfork_pkg::SEGMENTS-1:0][9:0]     fill,
  output logic [13:0]                               stored_total,
  output logic [15:0]                               dropped_total
);

  localparam int SEGMENTS = norfork_pkg::SEGMENTS;

  // candidates of the current epoch only
  logic                take;
  logic [SEGMENTS-1:0] hit;
  logic [SEGMENTS-1:0] kept;
  logic [SEGMENTS-1:0] store;
  logic [SEGMENTS-1:0] full_drop;

  assign take = in_valid & (in_epoch == epoch);

  // the flush is registered once a segment to split its fanout
  logic [SEGMENTS-1:0] flush;
  logic                flush_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush       <= '0;
      flush_upper <= 1'b0;
    end else begin
      flush       <= {SEGMENTS{flush_next}};
      flush_upper <= flush_next;
    end
  end

  // per-segment state, packed since each segment has a clock of its own
  // and an unpacked array written under several clocks reads as a memory
  logic [SEGMENTS-1:0][15:0] count;
  logic [SEGMENTS-1:0][6:0]  stride_less;
  logic [SEGMENTS-1:0][6:0]  phase;
  logic [SEGMENTS-1:0][29:0] half;
  logic [29:0] upper;
  logic [29:0] sample;

  // bits 15:14 of a sample are 0, because z stays below 16384
  assign sample = {in_sample[31:16], in_sample[13:0]};

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    logic [15:0] count_less;
    logic        count_clk;
    logic        word_clk;

    assign hit[s]       = take & (in_segment == 4'(s));
    assign kept[s]      = hit[s] & (phase[s] == 7'd0);
    assign store[s]     = kept[s] & ~fill[s][9];
    assign full_drop[s] = kept[s] & fill[s][9];
    assign count_less   = count[s] - 16'd1;

    // segment state clock
    norfork_group_gate u_cg_count (
      .clk         (clk),
      .load        (hit[s] | flush[s]),
      .clear       (rst | collect_begin),
      .test_enable (test_enable),
      .gclk        (count_clk)
    );

    // counts, phase and fill
    always_ff @(posedge count_clk) begin
      if (rst | collect_begin) begin
        count[s] <= 16'd0;
        phase[s] <= 7'd0;
        fill[s]  <= 10'd0;
      end else if (flush[s]) begin
        count[s] <= 16'd0;
        phase[s] <= 7'd0;
      end else begin
        if (count[s] != 16'hFFFF) begin
          count[s] <= count[s] + 16'd1;
        end
        if (kept[s]) begin
          phase[s] <= stride_less[s];
        end else begin
          phase[s] <= phase[s] - 7'd1;
        end
        if (store[s]) begin
          fill[s] <= fill[s] + 10'd1;
        end
      end
    end

    // stride for the next frame, k - 1 = floor((C - 1) / 512), 0 for C = 0
    always_ff @(posedge count_clk) begin
      if (rst) begin
        stride_less[s] <= 7'd0;
      end else if (flush[s]) begin
        if (count[s] == 16'd0) begin
          stride_less[s] <= 7'd0;
        end else begin
          stride_less[s] <= count_less[15:9];
        end
      end
    end

    // first sample of a pair waits here, and is the low half of the word
    norfork_group_gate u_cg_word (
      .clk         (clk),
      .load        (store[s] & ~fill[s][0]),
      .clear       (1'b0),
      .test_enable (test_enable),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      half[s] <= sample;
    end

    // bank port
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_wr_en[s] <= 1'b0;
      end else begin
        bank_wr_en[s] <= fill[s][0] & (store[s] | flush[s]);
      end
    end

    always_ff @(posedge clk) begin
      bank_wr_addr[s] <= fill[s][8:1];
    end

    assign bank_wr_data[s] = {upper[29:14], 2'b00, upper[13:0], half[s][29:14], 2'b00, half[s][13:0]};
  end

  // one high half serves all banks, because at most one segment completes a
  // pair in a cycle. a half register changes at the earliest on the edge at
  // which its bank takes the word, so it still holds the low half then
  always_ff @(posedge clk) begin
    if (flush_upper) begin
      upper <= 30'h00000000;
    end else begin
      upper <= sample;
    end
  end

  // candidates dropped at full banks
  always_ff @(posedge clk) begin
    if (rst | collect_begin) begin
      dropped_total <= 16'd0;
    end else if ((full_drop != '0) & (dropped_total != 16'hFFFF)) begin
      dropped_total <= dropped_total + 16'd1;
    end
  end

  // Stored samples, two cycles after the fills. The count follows every
  // store that changes a fill, and the two delay stages keep the old timing.
  logic        stored_clear;
  logic        stored_step;
  logic [1:0]  clear_delay;
  logic [1:0]  step_delay;

  assign stored_clear = rst | collect_begin;
  assign stored_step  = ~flush_upper & (store != '0);

  always_ff @(posedge clk) begin
    clear_delay <= {clear_delay[0], stored_clear};
    step_delay  <= {step_delay[0], stored_step};
  end

  always_ff @(posedge clk) begin
    if (clear_delay[1]) begin
      stored_total <= 14'd0;
    end else if (step_delay[1]) begin
      stored_total <= stored_total + 14'd1;
    end
  end

endmodule
