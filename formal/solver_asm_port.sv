module norfork_solver_asm_port (
  input logic        clk,
  input logic        rst,
  input logic        init_start,
  input logic        fit_start,
  input logic [31:0] meas_prec,
  input logic [31:0] pivot_floor,
  input logic [31:0] conv_thresh,
  input logic [31:0] proc_var,
  input logic [31:0] init_mean,
  input logic [31:0] init_var,
  input logic [15:0] ego_dist,
  input logic        lanes_done,
  input logic [63:0] ms_rdata,
  input logic        emit_free
);

  norfork_solver u_solver (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst            (rst),
    .init_start     (init_start),
    .init_done      (),
    .fit_start      (fit_start),
    .fit_done       (),
    .meas_prec      (meas_prec),
    .pivot_floor    (pivot_floor),
    .conv_thresh    (conv_thresh),
    .proc_var       (proc_var),
    .init_mean      (init_mean),
    .init_var       (init_var),
    .ego_dist       (ego_dist),
    .lane_clk_en    (),
    .pass_start     (),
    .lanes_done     (lanes_done),
    .ms_en          (),
    .ms_we          (),
    .ms_addr        (),
    .ms_wdata       (),
    .ms_rdata       (ms_rdata),
    .coef_q         (),
    .emit_free      (emit_free),
    .emit_we        (),
    .emit_index     (),
    .emit_wdata     (),
    .emit_commit    (),
    .emit_passes    (),
    .emit_converged (),
    .emit_rejected  (),
    .emit_drop      ()
  );

  // solver states and program codes
  localparam logic [3:0] S_INIT  = 4'd1;
  localparam logic [3:0] S_FWD   = 4'd5;
  localparam logic [3:0] S_BACK  = 4'd6;
  localparam logic [3:0] S_COPY  = 4'd8;
  localparam logic [3:0] S_EMIT  = 4'd10;
  localparam logic [3:0] S_PRED  = 4'd11;
  localparam logic [2:0] PH_FWD  = 3'd1;
  localparam logic [3:0] K_MUL    = 4'd1;
  localparam logic [3:0] K_MSTORE = 4'd8;

  // reset in the first cycle, every input free after it
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // The solver keeps the step after the held one, so the held step is one less.
  logic [5:0] held_step;

  assign held_step = u_solver.step_next - 6'd1;

  // program decoded at the held position
  logic [3:0] rom_kind;
  logic [5:0] rom_src_a;
  logic       rom_aux;
  logic       rom_row_end;

  norfork_solver_program u_rom (
    .phase      (u_solver.pos_phase),
    .row        (u_solver.pos_row),
    .step       (held_step),
    .first_pass (u_solver.pass == 3'd1),
    .shift      (ego_dist[15:10]),
    .kind       (rom_kind),
    .dst        (),
    .src_a      (rom_src_a),
    .src_b      (),
    .addr       (),
    .half       (),
    .aux        (rom_aux),
    .index      (),
    .row_end    (rom_row_end)
  );

  // assembly position and read pipeline
  logic       forward;
  logic       moment_write;
  logic [4:0] asm_row;
  logic [4:0] released;
  logic       rhs_busy;
  logic [2:0] tag_valid;
  logic [2:0] tag_rhs;
  logic       sum_valid;
  logic       sum_rhs;
  logic       convert_valid;
  logic       convert_rhs;
  logic       cv_rhs;
  logic       drained;

  assign forward       = (u_solver.state == S_FWD) & ~u_solver.prog_load;
  assign moment_write  = u_solver.mem_en & u_solver.mem_moment & u_solver.mem_we;
  assign asm_row       = u_solver.u_assembly.row;
  assign released      = u_solver.u_assembly.released;
  assign rhs_busy      = u_solver.busy[31];
  assign tag_valid     = u_solver.u_assembly.tag_valid;
  assign sum_valid     = u_solver.u_assembly.sum_valid;
  assign sum_rhs       = sum_valid & (u_solver.u_assembly.sum_entry == 3'd4);
  assign convert_valid = u_solver.u_assembly.u_convert.s1_valid;
  assign convert_rhs   = convert_valid & (u_solver.u_assembly.u_convert.s1_tag == 3'd4);
  assign cv_rhs        = u_solver.cv_we & (u_solver.cv_sel == 3'd4);

  // last read of a right-hand side, by tag stage
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      tag_rhs[i] = tag_valid[i] & (u_solver.u_assembly.tag_entry[i] == 3'd4) & u_solver.u_assembly.tag_last[i];
    end
  end

  assign drained = (tag_valid == 3'd0) & ~sum_valid & ~convert_valid & ~u_solver.cv_we & ~u_solver.asm_rd_en;

  // The invariants are asserted and proved with the property. PROPERTY_ONLY
  // keeps the property alone, so that the broken copy fails on it.
  always_comb begin
    if (first) begin
      assume (rst);
    end else begin
      assert (!(u_solver.asm_port & moment_write));

`ifndef PROPERTY_ONLY
      // no moment-store write in the forward state
      if (u_solver.state == S_FWD) begin
        assert (!moment_write);
      end

      // Held operation against the program. The release in forward step 6
      // reads the right-hand side (register 31), so it waits on busy[31].
      if (u_solver.prog_active) begin
        assert (u_solver.op_kind == rom_kind);
        assert (u_solver.op_src_a == rom_src_a);
        assert (u_solver.op_row_end == rom_row_end);
        if (u_solver.pos_phase == PH_FWD) begin
          assert (u_solver.op_aux == rom_aux);
          assert (rom_kind != K_MSTORE);
        end
        if ((u_solver.op_kind == K_MUL) & u_solver.op_aux) begin
          assert ((u_solver.pos_phase == PH_FWD) & (held_step == 6'd6) & (u_solver.pos_row <= 5'd18));
        end
        assert (((u_solver.state == S_INIT) & (u_solver.pos_phase == 3'd0))
              | ((u_solver.state == S_FWD) & (u_solver.pos_phase == 3'd1))
              | ((u_solver.state == S_BACK) & (u_solver.pos_phase == 3'd2))
              | ((u_solver.state == S_COPY) & (u_solver.pos_phase == 3'd3))
              | ((u_solver.state == S_EMIT) & (u_solver.pos_phase == 3'd4))
              | ((u_solver.state == S_PRED) & (u_solver.pos_phase == 3'd5)));
      end

      // program load and assembly start
      if (u_solver.prog_load) begin
        assert (!u_solver.prog_active);
        assert (((u_solver.state == S_INIT) & (u_solver.load_phase == 3'd0))
              | ((u_solver.state == S_FWD) & (u_solver.load_phase == 3'd1) & u_solver.asm_start)
              | ((u_solver.state == S_BACK) & (u_solver.load_phase == 3'd2))
              | ((u_solver.state == S_COPY) & (u_solver.load_phase == 3'd3))
              | ((u_solver.state == S_EMIT) & (u_solver.load_phase == 3'd4))
              | ((u_solver.state == S_PRED) & (u_solver.load_phase == 3'd5)));
      end
      if (u_solver.asm_start) begin
        assert (u_solver.prog_load & (u_solver.state == S_FWD));
      end

      // the row that follows the held position
      if (u_solver.prog_active) begin
        assert (u_solver.row_next == ((u_solver.pos_phase == 3'd2) ? u_solver.pos_row - 5'd1 : u_solver.pos_row + 5'd1));
      end

      // forward position and released rows, one release in step 6 of rows 0 to 18
      if (u_solver.prog_active & (u_solver.state == S_FWD)) begin
        assert (((u_solver.pos_row <= 5'd18) & (held_step <= 6'd35))
              | ((u_solver.pos_row == 5'd19) & (held_step <= 6'd3)));
        assert (released == u_solver.pos_row + ((held_step > 6'd6) ? 5'd1 : 5'd0));
      end
      if (forward & ~u_solver.prog_active) begin
        assert (released == 5'd19);
      end

      // assembly idle outside the forward state
      assert (u_solver.asm_rd_en == tag_valid[0]);
      if (!forward) begin
        assert (!u_solver.asm_active & drained);
      end

      // assembly row at or one past the released rows
      if (forward) begin
        assert ((released <= 5'd19) & (asm_row <= 5'd19));
        assert ((asm_row == released) | (asm_row == released + 5'd1));
        assert (u_solver.asm_active == (asm_row <= 5'd18));

        // reading a released row, its right-hand side still to come
        if (u_solver.asm_active & (asm_row == released)) begin
          assert (rhs_busy & (tag_rhs == 3'd0) & ~sum_rhs & ~convert_rhs & ~cv_rhs);
        end

        // row read, its right-hand side once and last in the pipeline
        if ((asm_row == released + 5'd1) & rhs_busy) begin
          assert ($countones({tag_rhs, sum_rhs, convert_rhs, cv_rhs}) == 1);
          assert (tag_rhs[0]
                | (tag_rhs[1] & ~tag_valid[0])
                | (tag_rhs[2] & (tag_valid[1:0] == 2'd0))
                | (sum_rhs & (tag_valid == 3'd0))
                | (convert_rhs & (tag_valid == 3'd0) & ~sum_valid)
                | (cv_rhs & (tag_valid == 3'd0) & ~sum_valid & ~convert_valid));
        end

        // row converted, or every row released
        if (((asm_row == released + 5'd1) & ~rhs_busy) | (released == 5'd19)) begin
          assert (drained);
        end
      end
`endif
    end
  end

endmodule
