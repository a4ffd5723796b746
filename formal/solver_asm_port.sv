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

  // no moment-store write issued while the assembly holds the port
  always_comb begin
    if (first) begin
      assume (rst);
    end else begin
      assert (!(u_solver.asm_port & u_solver.mem_en & u_solver.mem_moment & u_solver.mem_we));
    end
  end

endmodule
