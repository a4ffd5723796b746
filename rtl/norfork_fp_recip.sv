module norfork_fp_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        use_floor,
  input  logic [31:0] a,
  input  logic [31:0] floor_value,
  output logic        busy,
  output logic        done,
  input  logic        ack,
  output logic [31:0] y
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    DIVIDE,
    ROUND,
    HOLD
  } state_t;

  state_t state;

  // pivot floor
  logic        above_floor;
  logic [31:0] operand;

  norfork_fp_ge u_ge (
    .a  (a),
    .b  (floor_value),
    .ge (above_floor),
    .lt ()
  );

  always_ff @(posedge clk) begin
    if (start) begin
      operand <= (use_floor & ~above_floor) ? floor_value : a;
    end
  end

  // one quotient bit a cycle of 2^50 / mantissa
  logic [23:0] divisor;
  logic [23:0] remainder;
  logic [25:0] quotient;
  logic [4:0]  count;
  logic [8:0]  exp_result;
  logic        sign;
  logic        operand_special;
  logic        operand_exact;

  // zero, infinity, NaN and powers of two need no division
  assign operand_special = (operand[30:23] == 8'd0) | (operand[30:23] == 8'hFF);
  assign operand_exact   = operand[22:0] == 23'd0;

  logic [24:0] shifted;
  logic [25:0] trial;
  logic        digit;
  logic [24:0] next_remainder;

  assign shifted = {remainder, 1'b0};
  assign trial   = {1'b0, shifted} - {2'b00, divisor};

  always_comb begin
    if (~trial[25]) begin
      digit          = 1'b1;
      next_remainder = trial[24:0];
    end else begin
      digit          = 1'b0;
      next_remainder = shifted;
    end
  end

  // rounding
  logic [23:0] mant;
  logic        guard;
  logic        sticky;
  logic [24:0] mant_round;
  logic [8:0]  exp_round;

  assign mant       = {1'b1, quotient[25:3]};
  assign guard      = quotient[2];
  assign sticky     = (quotient[1:0] != 2'd0) | (remainder != 24'd0);
  assign mant_round = {1'b0, mant} + {24'd0, guard & (sticky | mant[0])};
  assign exp_round  = exp_result + {8'd0, mant_round[24]};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          state <= (operand_special | operand_exact) ? HOLD : DIVIDE;
        end
        DIVIDE: begin
          if (count == 5'd25) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          state <= HOLD;
        end
        HOLD: begin
          if (ack) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      SELECT: begin
        sign       <= operand[31];
        divisor    <= {1'b1, operand[22:0]};
        remainder  <= 24'hFFFFFF - {1'b1, operand[22:0]} + 24'd1;
        exp_result <= 9'd253 - {1'b0, operand[30:23]};
        count      <= 5'd0;
        if (operand[30:23] == 8'hFF) begin
          y <= (operand[22:0] != 23'd0) ? 32'h7FC00000 : {operand[31], 31'd0};
        end else if (operand[30:23] == 8'd0) begin
          y <= {operand[31], 8'hFF, 23'd0};
        end else if (operand[30:23] == 8'hFE) begin
          y <= {operand[31], 31'd0};
        end else begin
          y <= {operand[31], 8'd254 - operand[30:23], 23'd0};
        end
      end
      DIVIDE: begin
        remainder <= next_remainder[23:0];
        quotient  <= {quotient[24:0], digit};
        count     <= count + 5'd1;
      end
      ROUND: begin
        if (exp_round[8] | (exp_round == 9'd0)) begin
          y <= {sign, 31'd0};
        end else begin
          y <= {sign, exp_round[7:0], mant_round[24] ? 23'd0 : mant_round[22:0]};
        end
      end
      default: begin
      end
    endcase
  end

  assign busy = state != IDLE;
  assign done = state == HOLD;

endmodule
