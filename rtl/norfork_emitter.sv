module norfork_emitter (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  output logic        emit_free,
  input  logic        emit_we,
  input  logic [4:0]  emit_index,
  input  logic [31:0] emit_wdata,
  input  logic        emit_commit,
  input  logic [2:0]  emit_passes,
  input  logic        emit_converged,
  input  logic        emit_rejected,
  input  logic        emit_drop,

  input  logic [7:0]  fit_frame,
  input  logic [1:0]  pair_id,
  input  logic [13:0] stored_total,
  input  logic [15:0] dropped_total,
  input  logic        beat_dropped,

  output logic        prof_valid,
  output logic        prof_last,
  output logic [31:0] prof_data,
  input  logic        prof_ready
);

  localparam int WORDS = 21;

  logic take;
  logic start;
  logic write;

  assign emit_free = ~prof_valid;
  assign take      = prof_valid & prof_ready;
  assign start     = emit_commit & ~prof_valid;
  assign write     = emit_we & ~prof_valid;

  // drops since the last packet
  logic [7:0] drops;
  logic       first;

  always_ff @(posedge clk) begin
    if (rst) begin
      drops <= 8'd0;
    end else if (start) begin
      drops <= {7'd0, emit_drop};
    end else if (emit_drop && drops != 8'hFF) begin
      drops <= drops + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b1;
    end else if (start) begin
      first <= 1'b0;
    end
  end

  // header and status words
  logic [31:0] header;
  logic [31:0] status;

  assign header = {8'hC5, fit_frame, emit_passes, emit_converged, emit_rejected, first, pair_id, drops};
  assign status = {dropped_total, 1'b0, beat_dropped, stored_total};

  // profile words
  logic [WORDS-2:1][31:0] body;
  logic [31:0]            tail;
  logic                   tail_clk;

  for (genvar i = 1; i < WORDS - 1; i++) begin : u_word
    logic word_clk;

    norfork_group_gate u_cg_word (
      .clk         (clk),
      .load        (write && emit_index == 5'(i)),
      .clear       (1'b0),
      .test_enable (test_enable),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      body[i] <= emit_wdata;
    end
  end

  norfork_group_gate u_cg_tail (
    .clk         (clk),
    .load        (start),
    .clear       (1'b0),
    .test_enable (test_enable),
    .gclk        (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= status;
  end

  // the next word is selected by a registered position, so that prof_ready
  // only loads the output word and never reaches the word multiplexer.
  logic [4:0]  position;
  logic [31:0] next_word;

  always_comb begin
    next_word = tail;
    for (int i = 1; i < WORDS - 1; i++) begin
      if (position == 5'(i)) begin
        next_word = body[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position <= 5'd1;
    end else if (take) begin
      position <= position + 5'd1;
    end
  end

  // output word
  // A start and a take never fall in one cycle, so the word is chosen
  // without prof_ready, which then only enables the load.
  logic [31:0] load_word;

  assign load_word = start ? header : next_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      prof_data <= 32'd0;
    end else if (start | take) begin
      prof_data <= load_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prof_valid <= 1'b0;
      prof_last  <= 1'b0;
    end else if (start) begin
      prof_valid <= 1'b1;
      prof_last  <= 1'b0;
    end else if (take) begin
      prof_valid <= ~prof_last;
      prof_last  <= (position == 5'(WORDS - 1));
    end
  end

endmodule
