module norfork_solver (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst,
  input  logic              init_start,
  output logic              init_done,
  input  logic              fit_start,
  output logic              fit_done,
  input  logic [31:0]       meas_prec,
  input  logic [31:0]       pivot_floor,
  input  logic [31:0]       conv_thresh,
  input  logic [31:0]       proc_var,
  input  logic [31:0]       init_mean,
  input  logic [31:0]       init_var,
  input  logic [15:0]       ego_dist,
  output logic              lane_clk_en,
  output logic              pass_start,
  input  logic              lanes_done,
  output logic              ms_en,
  output logic              ms_we,
  output logic [7:0]        ms_addr,
  output logic [63:0]       ms_wdata,
  input  logic [63:0]       ms_rdata,
  output logic [18:0][15:0] coef_q,
  input  logic              emit_free,
  output logic              emit_we,
  output logic [4:0]        emit_index,
  output logic [31:0]       emit_wdata,
  output logic              emit_commit,
  output logic [2:0]        emit_passes,
  output logic              emit_converged,
  output logic              emit_rejected,
  output logic              emit_drop
);

  localparam logic [2:0] PH_INIT = 3'd0;
  localparam logic [2:0] PH_FWD  = 3'd1;
  localparam logic [2:0] PH_BACK = 3'd2;
  localparam logic [2:0] PH_COPY = 3'd3;
  localparam logic [2:0] PH_EMIT = 3'd4;
  localparam logic [2:0] PH_PRED = 3'd5;

  localparam logic [3:0] K_MUL    = 4'd1;
  localparam logic [3:0] K_ADD    = 4'd2;
  localparam logic [3:0] K_SUB    = 4'd3;
  localparam logic [3:0] K_RECIP  = 4'd4;
  localparam logic [3:0] K_LOAD   = 4'd5;
  localparam logic [3:0] K_STORE  = 4'd6;
  localparam logic [3:0] K_MLOAD  = 4'd7;
  localparam logic [3:0] K_MSTORE = 4'd8;
  localparam logic [3:0] K_QOUT   = 4'd9;
  localparam logic [3:0] K_CMP    = 4'd10;
  localparam logic [3:0] K_EMIT   = 4'd11;

  localparam logic [31:0] CV_MASK = 32'hF800_0000;

  typedef enum logic [3:0] {
    S_IDLE,
    S_INIT,
    S_LANE_UP,
    S_LANE_WAIT,
    S_LANE_HOLD,
    S_FWD,
    S_BACK,
    S_PASS_END,
    S_COPY,
    S_HANDOFF,
    S_EMIT,
    S_PRED,
    S_FINISH
  } state_t;

  state_t     state;
  logic [2:0] count;
  logic [2:0] pass;
  logic       quiet;

  // program position and held operation
  logic       prog_load;
  logic       prog_active;
  logic [2:0] load_phase;
  logic [2:0] pos_phase;
  logic [4:0] pos_row;
  logic [2:0] dec_phase;
  logic [4:0] dec_row;
  logic [5:0] dec_step;
  logic       issue;
  logic       last_op;

  logic [3:0] op_kind;
  logic [4:0] op_dst;
  logic [5:0] op_src_a;
  logic [5:0] op_src_b;
  logic [7:0] op_addr;
  logic       op_half;
  logic       op_aux;
  logic [4:0] op_index;
  logic       op_row_end;

  logic [3:0] next_kind;
  logic [4:0] next_dst;
  logic [5:0] next_src_a;
  logic [5:0] next_src_b;
  logic [7:0] next_addr;
  logic       next_half;
  logic       next_aux;
  logic [4:0] next_index;
  logic       next_row_end;

  // The row and step after the held position are kept in registers, so
  // that no increment sits in front of the program decode.
  logic [4:0] row_next;
  logic [5:0] step_next;

  always_comb begin
    if (prog_load) begin
      dec_phase = load_phase;
      dec_row   = (load_phase == PH_BACK) ? 5'd18 : 5'd0;
      dec_step  = 6'd0;
    end else if (op_row_end) begin
      dec_phase = pos_phase;
      dec_row   = row_next;
      dec_step  = 6'd0;
    end else begin
      dec_phase = pos_phase;
      dec_row   = pos_row;
      dec_step  = step_next;
    end
  end

  norfork_solver_program u_program (
    .phase      (dec_phase),
    .row        (dec_row),
    .step       (dec_step),
    .first_pass (pass == 3'd1),
    .shift      (ego_dist[15:10]),
    .kind       (next_kind),
    .dst        (next_dst),
    .src_a      (next_src_a),
    .src_b      (next_src_b),
    .addr       (next_addr),
    .half       (next_half),
    .aux        (next_aux),
    .index      (next_index),
    .row_end    (next_row_end)
  );

  always_comb begin
    case (pos_phase)
      PH_FWD:  last_op = op_row_end & (pos_row == 5'd19);
      PH_BACK: last_op = op_row_end & (pos_row == 5'd0);
      default: last_op = op_row_end & (pos_row == 5'd18);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prog_active <= 1'b0;
    end else if (prog_load) begin
      prog_active <= 1'b1;
    end else if (issue & last_op) begin
      prog_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prog_load | issue) begin
      pos_phase  <= dec_phase;
      pos_row    <= dec_row;
      row_next   <= (dec_phase == PH_BACK) ? dec_row - 5'd1 : dec_row + 5'd1;
      step_next  <= dec_step + 6'd1;
      op_kind    <= next_kind;
      op_dst     <= next_dst;
      op_src_a   <= next_src_a;
      op_src_b   <= next_src_b;
      op_addr    <= next_addr;
      op_half    <= next_half;
      op_aux     <= next_aux;
      op_index   <= next_index;
      op_row_end <= next_row_end;
    end
  end

  // scoreboard
  logic [31:0] busy;
  logic        need_a;
  logic        need_b;
  logic        need_d;
  logic        hazard;
  logic        recip_busy;

  always_comb begin
    need_a = 1'b0;
    need_b = 1'b0;
    need_d = 1'b0;
    case (op_kind)
      K_MUL, K_ADD, K_SUB: begin
        need_a = 1'b1;
        need_b = 1'b1;
        need_d = 1'b1;
      end
      K_STORE, K_MSTORE, K_CMP: begin
        need_a = 1'b1;
        need_b = 1'b1;
      end
      K_RECIP: begin
        need_a = 1'b1;
        need_d = 1'b1;
      end
      K_LOAD, K_MLOAD: begin
        need_d = 1'b1;
      end
      K_QOUT, K_EMIT: begin
        need_a = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign hazard = (need_a & ~op_src_a[5] & busy[op_src_a[4:0]])
                | (need_b & ~op_src_b[5] & busy[op_src_b[4:0]])
                | (need_d & busy[op_dst])
                | ((op_kind == K_RECIP) & recip_busy);
  assign issue  = prog_active & ~hazard;

  // register file
  logic [31:0] rf [32];
  logic [31:0] ego_frac;
  logic [31:0] read_a;
  logic [31:0] read_b;

  always_comb begin
    case ({op_src_a[5], op_src_a[2:0]})
      4'b1000: read_a = meas_prec;
      4'b1001: read_a = proc_var;
      4'b1010: read_a = init_mean;
      4'b1011: read_a = init_var;
      4'b1100: read_a = ego_frac;
      4'b1101: read_a = 32'h3F80_0000;
      default: read_a = rf[op_src_a[4:0]];
    endcase
    case ({op_src_b[5], op_src_b[2:0]})
      4'b1000: read_b = meas_prec;
      4'b1001: read_b = proc_var;
      4'b1010: read_b = init_mean;
      4'b1011: read_b = init_var;
      4'b1100: read_b = ego_frac;
      4'b1101: read_b = 32'h3F80_0000;
      default: read_b = rf[op_src_b[4:0]];
    endcase
  end

  // issue stage
  logic [31:0] opa;
  logic [31:0] opb;
  logic        recip_start;
  logic        recip_floor;
  logic        cmp_valid;
  logic        qout_valid;
  logic [4:0]  qout_index;
  logic        mem_we;
  logic        mem_en;
  logic        mem_moment;
  logic [7:0]  mem_addr;

  always_ff @(posedge clk) begin
    opa <= read_a;
    opb <= (op_kind == K_SUB) ? {~read_b[31], read_b[30:0]} : read_b;
    if (issue) begin
      qout_index <= op_index;
      mem_addr   <= op_addr;
      mem_moment <= (op_kind == K_MLOAD) | (op_kind == K_MSTORE);
      mem_we     <= (op_kind == K_STORE) | (op_kind == K_MSTORE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_start <= 1'b0;
      cmp_valid   <= 1'b0;
      qout_valid  <= 1'b0;
      mem_en      <= 1'b0;
      emit_we     <= 1'b0;
    end else begin
      recip_start <= issue & (op_kind == K_RECIP);
      cmp_valid   <= issue & (op_kind == K_CMP);
      qout_valid  <= issue & (op_kind == K_QOUT);
      mem_en      <= issue & ((op_kind == K_LOAD) | (op_kind == K_STORE) | (op_kind == K_MLOAD) | (op_kind == K_MSTORE));
      emit_we     <= issue & (op_kind == K_EMIT);
    end
    if (issue) begin
      recip_floor <= op_aux;
      emit_index  <= op_index;
    end
  end

  assign emit_wdata = opa;

  // Result tags, one stage a cycle from issue to the write port. The
  // multiplier, the adder and both loads share this one latency, so two of
  // them never reach the port in the same cycle.
  localparam int WRITE_STAGE = 3;

  localparam logic [1:0] U_MUL   = 2'd0;
  localparam logic [1:0] U_ADD   = 2'd1;
  localparam logic [1:0] U_LOAD  = 2'd2;
  localparam logic [1:0] U_MLOAD = 2'd3;

  logic [WRITE_STAGE:0]       tag_valid;
  logic [WRITE_STAGE:0][4:0]  tag_dst;
  logic [WRITE_STAGE:0][1:0]  tag_unit;
  logic [WRITE_STAGE:0]       tag_half;
  logic [WRITE_STAGE:0]       tag_init;
  logic [1:0]                 issue_unit;

  always_comb begin
    case (op_kind)
      K_MUL:   issue_unit = U_MUL;
      K_LOAD:  issue_unit = U_LOAD;
      K_MLOAD: issue_unit = U_MLOAD;
      default: issue_unit = U_ADD;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[WRITE_STAGE-1:0], issue & need_d & (op_kind != K_RECIP)};
    end
    tag_dst  <= {tag_dst[WRITE_STAGE-1:0], op_dst};
    tag_half <= {tag_half[WRITE_STAGE-1:0], op_half};
    tag_init <= {tag_init[WRITE_STAGE-1:0], op_aux & (op_kind == K_MLOAD)};
    tag_unit <= {tag_unit[WRITE_STAGE-1:0], issue_unit};
  end

  // floating-point units
  logic [31:0] mul_y;
  logic [31:0] add_y;
  logic [31:0] recip_y;
  logic        recip_done;
  logic        recip_write;
  logic [4:0]  recip_dst;
  logic        recip_var;

  norfork_fp_mul u_mul (
    .clk (clk),
    .a   (opa),
    .b   (opb),
    .y   (mul_y)
  );

  norfork_fp_add u_add (
    .clk (clk),
    .a   (opa),
    .b   (opb),
    .y   (add_y)
  );

  norfork_fp_recip u_recip (
    .clk         (clk),
    .rst         (rst),
    .start       (recip_start),
    .use_floor   (recip_floor),
    .a           (opa),
    .floor_value (pivot_floor),
    .busy        (recip_busy),
    .done        (recip_done),
    .ack         (recip_write),
    .y           (recip_y)
  );

  always_ff @(posedge clk) begin
    if (issue & (op_kind == K_RECIP)) begin
      recip_dst <= op_dst;
      recip_var <= op_aux;
    end
  end

  // ldlt store
  logic [63:0] store_rdata;
  logic [31:0] load_data;

  norfork_sram_128x64 u_ldlt_store (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (mem_en & ~mem_moment),
    .we      (mem_we),
    .addr    (mem_addr[6:0]),
    .wdata   ({opb, opa}),
    .rdata   (store_rdata)
  );

  always_ff @(posedge clk) begin
    case ({tag_unit[WRITE_STAGE-1], tag_half[WRITE_STAGE-1]})
      3'b100:  load_data <= store_rdata[31:0];
      3'b101:  load_data <= store_rdata[63:32];
      3'b110:  load_data <= tag_init[WRITE_STAGE-1] ? init_mean : ms_rdata[31:0];
      3'b111:  load_data <= tag_init[WRITE_STAGE-1] ? init_var : ms_rdata[63:32];
      default: load_data <= store_rdata[31:0];
    endcase
  end

  // moment store port, shared with the assembly reader
  logic        asm_start;
  logic        asm_release;
  logic        asm_active;
  logic        asm_rd_en;
  logic [7:0]  asm_rd_addr;
  logic        cv_we;
  logic [2:0]  cv_sel;
  logic [31:0] cv_data;

  assign asm_release = issue & (op_kind == K_MUL) & op_aux;

  norfork_solver_assembly u_assembly (
    .clk         (clk),
    .rst         (rst),
    .start       (asm_start),
    .release_row (asm_release),
    .active      (asm_active),
    .rd_en       (asm_rd_en),
    .rd_addr     (asm_rd_addr),
    .rd_data     (ms_rdata),
    .cv_we       (cv_we),
    .cv_sel      (cv_sel),
    .cv_data     (cv_data)
  );

  logic asm_port;

  assign asm_port = asm_active | asm_rd_en;
  assign ms_en    = asm_port ? asm_rd_en : (mem_en & mem_moment);
  assign ms_we    = ~asm_port & mem_en & mem_moment & mem_we;
  assign ms_addr  = asm_port ? asm_rd_addr : mem_addr;
  assign ms_wdata = {opb, opa};

  // write port, the reciprocal taking the cycles that the tags leave free
  logic        mul_write;
  logic        add_write;
  logic        load_write;
  logic        wr_en;
  logic [4:0]  wr_dst;
  logic [31:0] wr_data;

  assign mul_write   = tag_valid[WRITE_STAGE] & (tag_unit[WRITE_STAGE] == U_MUL);
  assign add_write   = tag_valid[WRITE_STAGE] & (tag_unit[WRITE_STAGE] == U_ADD);
  assign load_write  = tag_valid[WRITE_STAGE] & tag_unit[WRITE_STAGE][1];
  assign recip_write = recip_done & ~tag_valid[WRITE_STAGE];
  assign wr_en       = mul_write | add_write | load_write | recip_write;

  always_comb begin
    if (mul_write) begin
      wr_dst  = tag_dst[WRITE_STAGE];
      wr_data = mul_y;
    end else if (add_write) begin
      wr_dst  = tag_dst[WRITE_STAGE];
      wr_data = add_y;
    end else if (load_write) begin
      wr_dst  = tag_dst[WRITE_STAGE];
      wr_data = load_data;
    end else begin
      wr_dst  = recip_dst;
      wr_data = recip_y;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 32; r++) begin
      if (CV_MASK[r]) begin
        if (cv_we & (cv_sel == 3'(r - 27))) begin
          rf[r] <= cv_data;
        end
      end else if (wr_en & (wr_dst == 5'(r))) begin
        rf[r] <= wr_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 32'd0;
    end else begin
      for (int r = 0; r < 32; r++) begin
        if (CV_MASK[r]) begin
          if (asm_start | asm_release) begin
            busy[r] <= 1'b1;
          end else if (cv_we & (cv_sel == 3'(r - 27))) begin
            busy[r] <= 1'b0;
          end
        end else if (issue & need_d & (op_dst == 5'(r))) begin
          busy[r] <= 1'b1;
        end else if (wr_en & (wr_dst == 5'(r))) begin
          busy[r] <= 1'b0;
        end
      end
    end
  end

  // coefficient outputs
  logic [15:0] q_value;
  logic        q_valid;
  logic        q_valid_late;
  logic [4:0]  q_index;
  logic [4:0]  q_index_late;

  norfork_fp_to_int u_to_int (
    .clk (clk),
    .a   (opa),
    .q   (q_value)
  );

  always_ff @(posedge clk) begin
    q_index      <= qout_index;
    q_index_late <= q_index;
    if (rst) begin
      q_valid      <= 1'b0;
      q_valid_late <= 1'b0;
    end else begin
      q_valid      <= qout_valid;
      q_valid_late <= q_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_q <= '0;
    end else begin
      for (int k = 0; k < 19; k++) begin
        if (q_valid_late & (q_index_late == 5'(k))) begin
          coef_q[k] <= q_value;
        end
      end
    end
  end

  // convergence and state checks
  logic cmp_lt;
  logic conv_ok;
  logic x_ok;
  logic var_ok;
  logic flags_clear;

  norfork_fp_ge u_conv_cmp (
    .a  ({1'b0, opa[30:0]}),
    .b  (conv_thresh),
    .ge (),
    .lt (cmp_lt)
  );

  always_ff @(posedge clk) begin
    if (flags_clear) begin
      conv_ok <= 1'b1;
      x_ok    <= 1'b1;
      var_ok  <= 1'b1;
    end else begin
      if (cmp_valid) begin
        conv_ok <= conv_ok & cmp_lt;
        x_ok    <= x_ok & (opb[30:23] != 8'hFF);
      end
      if (recip_write & recip_var) begin
        var_ok <= var_ok & ~recip_y[31] & (recip_y[30:23] != 8'hFF) & (recip_y[30:23] != 8'd0);
      end
    end
  end

  // ego fraction, exact in binary32
  logic [25:0] ego_low;

  assign ego_low = {16'd0, ego_dist[9:0]};

  norfork_fp_from_int #(
    .WIDTH (26),
    .TAG   (1)
  ) u_ego (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (1'b0),
    .in_tag    (1'b0),
    .value     (ego_low),
    .scale     (6'd10),
    .out_valid (),
    .out_tag   (),
    .y         (ego_frac)
  );

  // frame control
  assign quiet = ~prog_active & ((busy & ~CV_MASK) == 32'd0) & ~recip_busy & ~mem_en & ~q_valid & ~q_valid_late & ~qout_valid & ~cmp_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= S_IDLE;
      count          <= 3'd0;
      pass           <= 3'd1;
      prog_load      <= 1'b0;
      load_phase     <= PH_INIT;
      asm_start      <= 1'b0;
      flags_clear    <= 1'b1;
      lane_clk_en    <= 1'b0;
      pass_start     <= 1'b0;
      init_done      <= 1'b0;
      fit_done       <= 1'b0;
      emit_commit    <= 1'b0;
      emit_drop      <= 1'b0;
      emit_passes    <= 3'd1;
      emit_converged <= 1'b0;
      emit_rejected  <= 1'b0;
    end else begin
      prog_load   <= 1'b0;
      asm_start   <= 1'b0;
      flags_clear <= 1'b0;
      pass_start  <= 1'b0;
      init_done   <= 1'b0;
      fit_done    <= 1'b0;
      emit_commit <= 1'b0;
      emit_drop   <= 1'b0;
      case (state)
        S_IDLE: begin
          if (init_start) begin
            state      <= S_INIT;
            prog_load  <= 1'b1;
            load_phase <= PH_INIT;
          end else if (fit_start) begin
            state       <= S_LANE_UP;
            pass        <= 3'd1;
            count       <= 3'd0;
            lane_clk_en <= 1'b1;
          end
        end
        S_INIT: begin
          if (~prog_load & quiet) begin
            state     <= S_IDLE;
            init_done <= 1'b1;
          end
        end
        S_LANE_UP: begin
          count <= count + 3'd1;
          if (count == 3'd2) begin
            state      <= S_LANE_WAIT;
            count      <= 3'd0;
            pass_start <= 1'b1;
          end
        end
        S_LANE_WAIT: begin
          if (count != 3'd3) begin
            count <= count + 3'd1;
          end else if (lanes_done) begin
            state <= S_LANE_HOLD;
            count <= 3'd0;
          end
        end
        S_LANE_HOLD: begin
          count <= count + 3'd1;
          if (count == 3'd2) begin
            state       <= S_FWD;
            lane_clk_en <= 1'b0;
            prog_load   <= 1'b1;
            load_phase  <= PH_FWD;
            asm_start   <= 1'b1;
            flags_clear <= 1'b1;
          end
        end
        S_FWD: begin
          if (~prog_load & ~prog_active) begin
            state      <= S_BACK;
            prog_load  <= 1'b1;
            load_phase <= PH_BACK;
          end
        end
        S_BACK: begin
          if (~prog_load & quiet) begin
            state <= S_PASS_END;
          end
        end
        S_PASS_END: begin
          emit_passes    <= pass;
          emit_converged <= conv_ok;
          emit_rejected  <= ~(x_ok & var_ok);
          if (conv_ok | (pass == 3'd4)) begin
            if (x_ok & var_ok) begin
              state      <= S_COPY;
              prog_load  <= 1'b1;
              load_phase <= PH_COPY;
            end else begin
              state <= S_HANDOFF;
            end
          end else begin
            state       <= S_LANE_UP;
            pass        <= pass + 3'd1;
            count       <= 3'd0;
            lane_clk_en <= 1'b1;
          end
        end
        S_COPY: begin
          if (~prog_load & quiet) begin
            state <= S_HANDOFF;
          end
        end
        S_HANDOFF: begin
          if (emit_free) begin
            state      <= S_EMIT;
            prog_load  <= 1'b1;
            load_phase <= PH_EMIT;
          end else begin
            state      <= S_PRED;
            emit_drop  <= 1'b1;
            prog_load  <= 1'b1;
            load_phase <= PH_PRED;
          end
        end
        S_EMIT: begin
          if (~prog_load & quiet & ~emit_we) begin
            state       <= S_PRED;
            emit_commit <= 1'b1;
            prog_load   <= 1'b1;
            load_phase  <= PH_PRED;
          end
        end
        S_PRED: begin
          if (~prog_load & quiet) begin
            state <= S_FINISH;
          end
        end
        default: begin
          state    <= S_IDLE;
          fit_done <= 1'b1;
        end
      endcase
    end
  end

endmodule
