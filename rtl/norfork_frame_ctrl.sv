module norfork_frame_ctrl #(
  parameter int FLUSH_CYCLE = 21
) (
  input  logic clk,
  input  logic rst,
  input  logic cfg_valid,
  input  logic start,
  input  logic close,
  input  logic init_done,
  input  logic fit_done,
  output logic enabled,
  output logic armed,
  output logic collecting,
  output logic flush_next,
  output logic solver_clk_en,
  output logic init_start,
  output logic fit_start,
  output logic fit_active,
  output logic load_allowed,
  output logic close_pulse
);

  typedef enum logic [2:0] {
    INIT,
    ARMED,
    COLLECT,
    DRAIN,
    FIT
  } state_t;

  typedef enum logic [2:0] {
    SOLVER_IDLE,
    SOLVER_WARM,
    SOLVER_READY,
    SOLVER_BUSY,
    SOLVER_COOL
  } solver_t;

  state_t  state;
  solver_t solver;

  logic [4:0] drain_count;
  logic       drain_done;
  logic       init_request;

  assign enabled      = state != INIT;
  assign armed        = state == ARMED;
  assign collecting   = state == COLLECT;
  assign fit_active   = state == FIT;
  assign load_allowed = ((state == INIT) & ~cfg_valid) | ((state == ARMED) & ~start);
  assign drain_done   = (state == DRAIN) & (drain_count == 5'(FLUSH_CYCLE + 1));
  assign init_request = (state == INIT) & cfg_valid & (solver == SOLVER_IDLE);

  // operating state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INIT;
    end else begin
      case (state)
        INIT: begin
          if (init_done) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (start & close) begin
            state <= DRAIN;
          end else if (start) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (close) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_done) begin
            state <= FIT;
          end
        end
        default: begin
          if (fit_done) begin
            state <= ARMED;
          end
        end
      endcase
    end
  end

  // drain, counted from the close
  always_ff @(posedge clk) begin
    if (state != DRAIN) begin
      drain_count <= 5'd0;
    end else begin
      drain_count <= drain_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_next <= 1'b0;
    end else begin
      flush_next <= (state == DRAIN) & (drain_count == 5'(FLUSH_CYCLE - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_pulse <= 1'b0;
    end else begin
      close_pulse <= close;
    end
  end

  // the solver clock runs two cycles ahead of a start pulse and two after the
  // done pulse, so that its gated flops see the start and finish the last update
  logic solver_is_init;

  always_ff @(posedge clk) begin
    if (rst) begin
      solver <= SOLVER_IDLE;
    end else begin
      case (solver)
        SOLVER_IDLE: begin
          if (init_request | drain_done) begin
            solver <= SOLVER_WARM;
          end
        end
        SOLVER_WARM: begin
          solver <= SOLVER_READY;
        end
        SOLVER_READY: begin
          solver <= SOLVER_BUSY;
        end
        SOLVER_BUSY: begin
          if (init_done | fit_done) begin
            solver <= SOLVER_COOL;
          end
        end
        default: begin
          solver <= SOLVER_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (solver == SOLVER_IDLE) begin
      solver_is_init <= state == INIT;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      solver_clk_en <= 1'b0;
      init_start    <= 1'b0;
      fit_start     <= 1'b0;
    end else begin
      solver_clk_en <= (solver != SOLVER_IDLE) | init_request | drain_done;
      init_start    <= (solver == SOLVER_READY) & solver_is_init;
      fit_start     <= (solver == SOLVER_READY) & ~solver_is_init;
    end
  end

endmodule
