module norfork_fit_lane #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             pass_start,
  output logic                             pass_done,
  input  logic [18:0][15:0]                coef_q,
  input  logic [15:0]                      tukey_c,
  input  logic [23:0]                      tukey_inv,
  input  logic [16/LANES-1:0][9:0]         fill,
  output logic [16/LANES-1:0]              bank_rd_en,
  output logic [16/LANES-1:0][7:0]         bank_rd_addr,
  input  logic [16/LANES-1:0][63:0]        bank_rd_data,
  output logic                             mw_valid,
  output logic [7:0]                       mw_addr,
  output logic [47:0]                      mw_data,
  input  logic                             mw_grant
);

  localparam int BANKS         = 16 / LANES;
  localparam int SEG_BITS      = (BANKS > 1) ? $clog2(BANKS) : 1;
  localparam int FIRST_SEGMENT = LANE * BANKS;
  localparam int MIN_SLOTS     = 14 * LANES;
  localparam int MOMENTS       = 14;

  // tag pipeline depth, counted from the read stage to the accumulators
  localparam int ACC_STAGE    = 14;
  localparam int DATA_STAGE   = 2;
  localparam int COEF_STAGE   = 5;
  localparam int WEIGHT_STAGE = 11;

  function automatic logic [8:0] last_slot(input logic [9:0] count);
    logic [9:0] slots;
    slots = (count > 10'(MIN_SLOTS)) ? count : 10'(MIN_SLOTS);
    last_slot = 9'(slots - 10'd1);
  endfunction

  function automatic logic [255:0][7:0] weight_table();
    logic [255:0][7:0] table_out;
    int square;
    int rest;
    int weight;
    for (int x = 0; x < 256; x++) begin
      square = (x * x) >> 8;
      rest = 256 - square;
      weight = (rest * rest) >> 8;
      table_out[x] = (weight > 255) ? 8'd255 : 8'(weight);
    end
    return table_out;
  endfunction

  // tukey weight of every x, built at elaboration
  localparam logic [255:0][7:0] WEIGHT = weight_table();

  // local reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // segment and slot sequencer
  logic                running;
  logic [SEG_BITS-1:0] seg;
  logic [SEG_BITS-1:0] next_seg;
  logic [8:0]          slot;
  logic [9:0]          seg_fill;
  logic [8:0]          seg_last;
  logic                slot_last;
  logic                slot_live;

  assign next_seg  = seg + 1'b1;
  assign slot_last = (slot == seg_last);
  assign slot_live = ({1'b0, slot} < seg_fill);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      running <= 1'b0;
    end else if (pass_start) begin
      running <= 1'b1;
    end else if (running && slot_last && seg == SEG_BITS'(BANKS - 1)) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      seg      <= '0;
      slot     <= '0;
      seg_fill <= fill[0];
      seg_last <= last_slot(fill[0]);
    end else if (running && slot_last) begin
      seg      <= next_seg;
      slot     <= '0;
      seg_fill <= fill[next_seg];
      seg_last <= last_slot(fill[next_seg]);
    end else if (running) begin
      slot <= slot + 9'd1;
    end
  end

  // bank reads, one word every two slots
  logic [7:0] read_addr;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst_q) begin
        bank_rd_en[b] <= 1'b0;
      end else begin
        bank_rd_en[b] <= running && seg == SEG_BITS'(b) && !slot[0] && slot_live;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= slot[8:1];
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_rd_addr[b] = read_addr;
    end
  end

  // slot tags
  logic [ACC_STAGE+1:0]                 run_pipe;
  logic [ACC_STAGE-1:0]                 first_pipe;
  logic [ACC_STAGE+1:0]                 last_pipe;
  logic [WEIGHT_STAGE:0]                live_pipe;
  logic [DATA_STAGE:0]                  half_pipe;
  logic [COEF_STAGE:0][SEG_BITS-1:0]    seg_pipe;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      run_pipe <= '0;
    end else begin
      run_pipe <= {run_pipe[ACC_STAGE:0], running};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[ACC_STAGE-2:0], slot == 9'd0};
    last_pipe  <= {last_pipe[ACC_STAGE:0], slot_last};
    live_pipe  <= {live_pipe[WEIGHT_STAGE-1:0], slot_live};
    half_pipe  <= {half_pipe[DATA_STAGE-1:0], slot[0]};
    seg_pipe   <= {seg_pipe[COEF_STAGE-1:0], seg};
  end

  // sample select
  logic [63:0]        bank_word;
  logic [31:0]        sample;
  logic signed [15:0] sample_h;
  logic [7:0]         sample_u;

  assign bank_word = bank_rd_data[seg_pipe[DATA_STAGE]];
  assign sample    = half_pipe[DATA_STAGE] ? bank_word[63:32] : bank_word[31:0];

  // slots past the fill carry zero so that no unknown value reaches the sums
  always_ff @(posedge clk) begin
    if (live_pipe[DATA_STAGE]) begin
      sample_h <= sample[31:16];
      sample_u <= sample[9:2];
    end else begin
      sample_h <= '0;
      sample_u <= '0;
    end
  end

  // basis
  logic [3:0][14:0] basis;

  norfork_basis u_basis (
    .clk    (clk),
    .in_u   (sample_u),
    .out_b0 (basis[0]),
    .out_b1 (basis[1]),
    .out_b2 (basis[2]),
    .out_b3 (basis[3])
  );

  logic [6:0][3:0][14:0] basis_pipe;

  always_ff @(posedge clk) begin
    basis_pipe <= {basis_pipe[5:0], basis};
  end

  logic [9:0][15:0] height_pipe;

  always_ff @(posedge clk) begin
    height_pipe <= {height_pipe[8:0], sample_h};
  end

  // coefficients of the segment
  logic [3:0][15:0] coef_seg;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      coef_seg[j] <= coef_q[FIRST_SEGMENT + int'(seg_pipe[COEF_STAGE]) + j];
    end
  end

  // profile partial products
  logic [3:0][23:0] profile_low;
  logic [3:0][22:0] profile_high;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      profile_low[j]  <= $signed(coef_seg[j]) * $signed({1'b0, basis[j][7:0]});
      profile_high[j] <= $signed(coef_seg[j]) * $signed({1'b0, basis[j][14:8]});
    end
  end

  // profile sum
  // the basis weights add up to at most 2^15, so the sum fits 31 bits and p 16
  logic signed [30:0] profile_sum;
  logic [15:0]        profile;

  always_comb begin
    profile_sum = '0;
    for (int j = 0; j < 4; j++) begin
      profile_sum = profile_sum + 31'($signed(profile_low[j]));
      profile_sum = profile_sum + (31'($signed(profile_high[j])) <<< 8);
    end
  end

  always_ff @(posedge clk) begin
    profile <= profile_sum[30:15];
  end

  // residual magnitude
  // h and p both lie in -32768 to 32767, so |h - p| fits 16 bits and the clamp
  // to 65535 of the Tukey formula never acts
  logic signed [16:0] residual;
  logic signed [16:0] residual_neg;
  logic [15:0]        tukey_a;

  assign residual     = 17'($signed(height_pipe[4])) - 17'($signed(profile));
  assign residual_neg = 17'($signed(profile)) - 17'($signed(height_pipe[4]));

  always_ff @(posedge clk) begin
    tukey_a <= residual[16] ? residual_neg[15:0] : residual[15:0];
  end

  // tukey weight
  logic [15:0] tukey_c_q;
  logic [23:0] tukey_inv_q;
  logic [25:0] tukey_inv3_q;
  logic        tukey_cut;
  logic        tukey_cut_q;

  always_ff @(posedge clk) begin
    tukey_c_q    <= tukey_c;
    tukey_inv_q  <= tukey_inv;
    tukey_inv3_q <= 26'(tukey_inv) * 26'd3;
    tukey_cut    <= tukey_a >= tukey_c_q;
    tukey_cut_q  <= tukey_cut;
  end

  // a TUKEY_INV as a carry-save pair, one row for each base-4 digit of a,
  // chosen from the multiples 0 to 3 of TUKEY_INV
  logic [7:0][39:0] tukey_rows;
  logic [39:0]      tukey_sum;
  logic [39:0]      tukey_carry;

  for (genvar k = 0; k < 8; k++) begin : g_tukey_row
    logic [25:0] multiple;

    always_comb begin
      case (tukey_a[2*k+1:2*k])
        2'd1:    multiple = 26'(tukey_inv_q);
        2'd2:    multiple = {1'b0, tukey_inv_q, 1'b0};
        2'd3:    multiple = tukey_inv3_q;
        default: multiple = '0;
      endcase
    end

    assign tukey_rows[k] = 40'(multiple) << (2 * k);
  end

  norfork_carry_save #(
    .ROWS  (8),
    .WIDTH (40)
  ) u_tukey_tree (
    .in_rows   (tukey_rows),
    .out_sum   (tukey_sum),
    .out_carry (tukey_carry)
  );

  // bit 0 of a carry vector is always 0
  logic [39:0] tukey_sum_q;
  logic [39:1] tukey_carry_q;
  logic [39:0] tukey_product;
  logic [7:0]  tukey_x;

  always_ff @(posedge clk) begin
    tukey_sum_q   <= tukey_sum;
    tukey_carry_q <= tukey_carry[39:1];
  end

  assign tukey_product = tukey_sum_q + {tukey_carry_q, 1'b0};

  always_ff @(posedge clk) begin
    tukey_x <= (tukey_product[39:24] != 16'd0) ? 8'hff : tukey_product[23:16];
  end

  // The weight is registered as its radix-4 Booth digits, so that the
  // weighted basis needs no encoder. Digit 4 is bit 7 and never negative.
  logic [7:0] weight_next;
  logic [3:0] weight_negative;
  logic [3:0] weight_single;
  logic [3:0] weight_double;
  logic       weight_top;

  assign weight_next = (live_pipe[WEIGHT_STAGE] && !tukey_cut_q) ? WEIGHT[tukey_x] : 8'd0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] bits;
      bits = (k == 0) ? {weight_next[1:0], 1'b0} : weight_next[2*k+1-:3];
      weight_negative[k] <= bits[2];
      weight_single[k]   <= bits[1] ^ bits[0];
      weight_double[k]   <= (bits == 3'b100) | (bits == 3'b011);
    end
    weight_top <= weight_next[7];
  end

  // weighted basis, the sum of the digits' rows modulo 2^23
  logic [3:0][22:0] weighted;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic [22:0] total;
      total = basis_pipe[5][j] & {15{weight_top}};
      total = total << 8;
      for (int k = 0; k < 4; k++) begin
        logic [15:0] magnitude;
        magnitude = ({1'b0, basis_pipe[5][j]} & {16{weight_single[k]}})
                  | ({basis_pipe[5][j], 1'b0} & {16{weight_double[k]}});
        total = total + ((23'(magnitude) ^ {23{weight_negative[k]}}) << (2 * k))
                      + (23'(weight_negative[k]) << (2 * k));
      end
      weighted[j] <= total;
    end
  end

  // moment partial products and accumulators
  logic [MOMENTS-1:0][47:0] product_sum;
  logic [MOMENTS-1:0][47:0] product_carry;
  logic [MOMENTS-1:0][47:0] hold;
  logic                     hold_load;
  logic                     hold_shift;

  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j <= i; j++) begin : g_col
      norfork_moment_mult #(
        .B_WIDTH  (15),
        .B_SIGNED (1'b0)
      ) u_mult (
        .clk       (clk),
        .in_g      (weighted[i]),
        .in_b      (basis_pipe[6][j]),
        .out_sum   (product_sum[i*(i+1)/2+j]),
        .out_carry (product_carry[i*(i+1)/2+j])
      );
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_height
    norfork_moment_mult #(
      .B_WIDTH  (16),
      .B_SIGNED (1'b1)
    ) u_mult (
      .clk       (clk),
      .in_g      (weighted[j]),
      .in_b      (height_pipe[9]),
      .out_sum   (product_sum[10+j]),
      .out_carry (product_carry[10+j])
    );
  end

  assign hold_load  = run_pipe[ACC_STAGE+1] && last_pipe[ACC_STAGE+1];
  assign hold_shift = mw_valid && mw_grant;

  for (genvar m = 0; m < MOMENTS; m++) begin : g_moment
    logic [47:0] shift_in;

    if (m == MOMENTS - 1) begin : g_end
      assign shift_in = '0;
    end else begin : g_next
      assign shift_in = hold[m+1];
    end

    norfork_moment_acc u_acc (
      .clk           (clk),
      .first         (first_pipe[ACC_STAGE-1]),
      .load          (hold_load),
      .product_sum   (product_sum[m]),
      .product_carry (product_carry[m]),
      .shift         (hold_shift),
      .shift_in      (shift_in),
      .hold          (hold[m])
    );
  end

  assign mw_data = hold[0];

  // holding set drain
  logic [3:0] word;
  logic [7:0] seg_base;
  logic       hold_final;
  logic       word_last;

  assign word_last = (word == 4'(MOMENTS - 1));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      mw_valid <= 1'b0;
    end else if (hold_load) begin
      mw_valid <= 1'b1;
    end else if (hold_shift && word_last) begin
      mw_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      seg_base <= 8'(MOMENTS * FIRST_SEGMENT);
    end else if (hold_load) begin
      seg_base <= seg_base + 8'(MOMENTS);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      word       <= '0;
      mw_addr    <= seg_base;
      hold_final <= (seg_base == 8'(MOMENTS * (FIRST_SEGMENT + BANKS - 1)));
    end else if (hold_shift) begin
      word    <= word + 4'd1;
      mw_addr <= mw_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q || pass_start) begin
      pass_done <= 1'b0;
    end else if (hold_shift && word_last && hold_final) begin
      pass_done <= 1'b1;
    end
  end

endmodule
