module norfork_solver_released (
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
    .src_a      (),
    .src_b      (),
    .addr       (),
    .half       (),
    .aux        (rom_aux),
    .index      (),
    .row_end    (rom_row_end)
  );

  // The assembly's count of released rows stays at 19 or below, so it never
  // wraps while the assembly reads. The state numbers are those of the
  // solver's state_t and the program phases.
  always_comb begin
    if (first) begin
      assume (rst);
    end else begin
      assert (u_solver.u_assembly.released <= 5'd19);

      // held operation against the program, whose prediction flags follow
      // ego_dist and are compared in the forward phase only
      if (u_solver.prog_active) begin
        assert (u_solver.op_kind == rom_kind);
        assert (u_solver.op_row_end == rom_row_end);
        if (u_solver.pos_phase == 3'd1) begin
          assert (u_solver.op_aux == rom_aux);
        end
        if ((u_solver.op_kind == 4'd1) & u_solver.op_aux) begin
          assert ((u_solver.pos_phase == 3'd1) & (held_step == 6'd6) & (u_solver.pos_row <= 5'd18));
        end
        assert (((u_solver.state == 4'd1) & (u_solver.pos_phase == 3'd0))
              | ((u_solver.state == 4'd5) & (u_solver.pos_phase == 3'd1))
              | ((u_solver.state == 4'd6) & (u_solver.pos_phase == 3'd2))
              | ((u_solver.state == 4'd8) & (u_solver.pos_phase == 3'd3))
              | ((u_solver.state == 4'd10) & (u_solver.pos_phase == 3'd4))
              | ((u_solver.state == 4'd11) & (u_solver.pos_phase == 3'd5)));
      end
      if (u_solver.prog_load) begin
        assert (((u_solver.state == 4'd1) & (u_solver.load_phase == 3'd0))
              | ((u_solver.state == 4'd5) & (u_solver.load_phase == 3'd1) & u_solver.asm_start)
              | ((u_solver.state == 4'd6) & (u_solver.load_phase == 3'd2))
              | ((u_solver.state == 4'd8) & (u_solver.load_phase == 3'd3))
              | ((u_solver.state == 4'd10) & (u_solver.load_phase == 3'd4))
              | ((u_solver.state == 4'd11) & (u_solver.load_phase == 3'd5)));
      end

      // the row that follows the held position
      if (u_solver.prog_active) begin
        assert (u_solver.row_next == ((u_solver.pos_phase == 3'd2) ? u_solver.pos_row - 5'd1 : u_solver.pos_row + 5'd1));
      end

      // one release in each forward row before the tail
      if (u_solver.prog_active & (u_solver.pos_phase == 3'd1)) begin
        assert (((u_solver.pos_row <= 5'd18) & (held_step <= 6'd35))
              | ((u_solver.pos_row == 5'd19) & (held_step <= 6'd3)));
        assert (u_solver.u_assembly.released <= u_solver.pos_row + ((held_step > 6'd6) ? 5'd1 : 5'd0));
      end
    end
  end

endmodule
