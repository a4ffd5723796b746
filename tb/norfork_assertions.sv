`timescale 1ns/1ps

// The unit checkers take the internal clk reset and the solver's pass control
// by upward names (u_rst_clk, u_solver), and judge nothing before the first
// internal reset.

// clock gates of the lanes and the solver
module norfork_gating_checks (
  input logic clk,
  input logic internal_reset,
  input logic collecting,
  input logic solver_clk_en,
  input logic solve_start,
  input logic solve_done,
  input logic lane_clk_en,
  input logic pass_start,
  input logic lanes_done
);

  logic solver_open;
  logic lane_open;
  logic reset_seen = 1'b0;

  assign solver_open = solver_clk_en | internal_reset;
  assign lane_open   = lane_clk_en | internal_reset;

  always @(posedge clk) begin
    if (internal_reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // solve window, from the start pulse to the second cycle after the done pulse
  logic       solving = 1'b0;
  logic [1:0] done_history = '0;
  logic       solve_allowed;

  assign solve_allowed = solving | solve_start | solve_done | (done_history != 2'b00);

  always @(posedge clk) begin
    if (internal_reset !== 1'b0) begin
      solving      <= 1'b0;
      done_history <= '0;
    end else begin
      solving      <= (solving | solve_start) & ~solve_done;
      done_history <= {done_history[0], solve_done};
    end
  end

  // gated while samples collect. The solver gate stays open for two cycles
  // after its done pulse, and a frame that starts in the first armed cycle
  // collects in the second of them.
  always @(posedge clk) begin
    if (reset_seen && internal_reset === 1'b0 && collecting === 1'b1) begin
      assert (lane_open === 1'b0)
        else $error("lane clock gate open while samples collect");
      assert (solver_open === 1'b0 || done_history != 2'b00)
        else $error("solver clock gate open while samples collect");
    end
  end

  // pass window, from pass_start to the third cycle after the solver takes
  // lanes_done
  logic       passing = 1'b0;
  logic [2:0] pass_age = '0;
  logic [1:0] lane_tail = '0;
  logic       pass_allowed;

  assign pass_allowed = passing | pass_start | (lane_tail != 2'd0);

  always @(posedge clk) begin
    if (internal_reset !== 1'b0) begin
      passing   <= 1'b0;
      pass_age  <= '0;
      lane_tail <= '0;
    end else if (pass_start) begin
      passing  <= 1'b1;
      pass_age <= 3'd1;
    end else if (passing) begin
      if ((pass_age >= 3'd3) & lanes_done) begin
        passing   <= 1'b0;
        lane_tail <= 2'd3;
      end else if (pass_age != 3'd7) begin
        pass_age <= pass_age + 3'd1;
      end
    end else if (lane_tail != 2'd0) begin
      lane_tail <= lane_tail - 2'd1;
    end
  end

  // A gate opens up to two cycles ahead of its start pulse, so each cycle is
  // judged three edges later, once the starts that follow it are known. A
  // reset in those cycles also excuses an open gate, because it cuts off the
  // start that was coming.
  logic [2:0] judged = '0;
  logic [2:0] solver_open_history;
  logic [2:0] lane_open_history;
  logic [2:0] reset_history;
  logic [2:0] solve_allowed_history;
  logic [2:0] pass_allowed_history;
  logic [2:0] start_history;
  logic [2:0] pass_start_history;

  always @(posedge clk) begin
    solver_open_history   <= {solver_open_history[1:0], solver_open};
    lane_open_history     <= {lane_open_history[1:0], lane_open};
    reset_history         <= {reset_history[1:0], internal_reset};
    solve_allowed_history <= {solve_allowed_history[1:0], solve_allowed};
    pass_allowed_history  <= {pass_allowed_history[1:0], pass_allowed};
    start_history         <= {start_history[1:0], solve_start};
    pass_start_history    <= {pass_start_history[1:0], pass_start};
    judged                <= {judged[1:0], reset_seen};
  end

  always @(posedge clk) begin
    if (judged[2] && reset_history[1] === 1'b0 && solver_open_history[1] === 1'b1) begin
      assert (solve_allowed_history[1] || start_history[0] || solve_start
              || reset_history[0] || internal_reset)
        else $error("solver clock gate open outside a solve");
    end
    if (judged[2] && reset_history[2] === 1'b0 && lane_open_history[2] === 1'b1) begin
      assert (pass_allowed_history[2] || pass_start_history[1] || pass_start_history[0] || pass_start
              || reset_history[1] || reset_history[0] || internal_reset)
        else $error("lane clock gate open outside a pass");
    end
  end

endmodule

// bank writes in reset
module norfork_bank_writer_checks #(
  parameter int SEGMENTS = 16
) (
  input logic                clk,
  input logic                rst,
  input logic [SEGMENTS-1:0] bank_wr_en
);

  logic was_reset = 1'b0;

  always @(posedge clk) begin
    if (was_reset) begin
      assert (bank_wr_en === '0)
        else $error("bank write enable %h after an edge in reset", bank_wr_en);
    end
    was_reset <= rst === 1'b1;
  end

endmodule

// moment sums of the assembly reader
module norfork_assembly_checks (
  input logic        clk,
  input logic        rst,
  input logic        rd_en,
  input logic [50:0] sum
);

  // the sum may change only on the edge that takes read data, which returns
  // two cycles after rd_en
  logic [1:0]  reset_edges = '0;
  logic [2:0]  read_history;
  logic [50:0] sum_before;

  always @(posedge clk) begin
    if (reset_edges == 2'd2 && sum !== sum_before) begin
      assert (read_history[2] === 1'b1)
        else $error("moment sum changed in a cycle without read data");
    end
    if (rst === 1'b1 && reset_edges == 2'd0) begin
      reset_edges <= 2'd1;
    end else if (reset_edges == 2'd1) begin
      reset_edges <= 2'd2;
    end
    read_history <= {read_history[1:0], rd_en};
    sum_before   <= sum;
  end

endmodule

bind norfork_frame_ctrl norfork_gating_checks u_gating_checks (
  .clk            (clk),
  .internal_reset (u_rst_clk.rst_out),
  .collecting     (collecting),
  .solver_clk_en  (solver_clk_en),
  .solve_start    (init_start | fit_start),
  .solve_done     (init_done | fit_done),
  .lane_clk_en    (u_solver.lane_clk_en),
  .pass_start     (u_solver.pass_start),
  .lanes_done     (u_solver.lanes_done)
);

bind norfork_bank_writer norfork_bank_writer_checks #(
  .SEGMENTS (norfork_pkg::SEGMENTS)
) u_bank_writer_checks (
  .clk        (clk),
  .rst        (rst),
  .bank_wr_en (bank_wr_en)
);

bind norfork_solver_assembly norfork_assembly_checks u_assembly_checks (
  .clk   (clk),
  .rst   (rst),
  .rd_en (rd_en),
  .sum   (sum)
);

// The mutant check simulates the design flattened, with its internal nets
// renamed, so only the top's ports, the SRAM macros and the clock gate cells
// keep their names there. The checks below use nothing else, so that they also
// run on that netlist.
package norfork_cell_checks_pkg;

  bit clk_reset    = 1'b0;
  bit reset_seen   = 1'b0;
  bit lane_gate    = 1'b0;
  bit solver_gate  = 1'b0;
  int lane_gates   = 0;
  int solver_gates = 0;
  int banks        = 0;

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

// The internal clk reset asserts on the second rising edge after rst_n falls
// and releases on the sixth after it rises, so it is asserted in a cycle
// exactly when rst_n was sampled low at one of the five edges before the last.
module norfork_reset_model (
  input logic clk,
  input logic rst_n
);

  logic [4:0] samples = '1;
  logic       internal_reset = 1'b0;

  always @(posedge clk) begin
    samples        <= {samples[3:0], rst_n === 1'b1};
    internal_reset <= ~&samples;
  end

  always @(internal_reset) begin
    norfork_cell_checks_pkg::clk_reset = internal_reset;
    if (internal_reset) begin
      norfork_cell_checks_pkg::reset_seen = 1'b1;
    end
  end

  // the cell checks find their cells by instance name
  initial begin
    #1;
    assert (norfork_cell_checks_pkg::lane_gates == 1 && norfork_cell_checks_pkg::solver_gates == 1
            && norfork_cell_checks_pkg::banks == 16)
      else $error("cell checks found %0d lane gates, %0d solver gates and %0d banks",
                  norfork_cell_checks_pkg::lane_gates, norfork_cell_checks_pkg::solver_gates,
                  norfork_cell_checks_pkg::banks);
  end

endmodule

// clock gate cells
module norfork_gate_cell_checks (
  input logic CLK,
  input logic ENA
);

  bit is_lane;
  bit is_solver;

  initial begin
    is_lane   = norfork_cell_checks_pkg::contains($sformatf("%m"), "u_lane_cg");
    is_solver = norfork_cell_checks_pkg::contains($sformatf("%m"), "u_solver_cg");
    norfork_cell_checks_pkg::lane_gates += int'(is_lane);
    norfork_cell_checks_pkg::solver_gates += int'(is_solver);
  end

  always @(ENA) begin
    if (is_lane) begin
      norfork_cell_checks_pkg::lane_gate = ENA === 1'b1;
    end
    if (is_solver) begin
      norfork_cell_checks_pkg::solver_gate = ENA === 1'b1;
    end
  end

  // closed in the first cycle after the reset, since no pass or solve can
  // have started yet
  bit reset_before = 1'b0;

  always @(posedge CLK) begin
    if (norfork_cell_checks_pkg::reset_seen && reset_before && !norfork_cell_checks_pkg::clk_reset) begin
      assert (ENA === 1'b0)
        else $error("clock gate open in the first cycle after the clk reset");
    end
    reset_before <= norfork_cell_checks_pkg::clk_reset;
  end

endmodule

// SRAM macros
module norfork_sram_cell_checks (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  bit is_bank;

  initial begin
    is_bank = norfork_cell_checks_pkg::contains($sformatf("%m"), "u_bank");
    norfork_cell_checks_pkg::banks += int'(is_bank);
  end

  // Units register the internal reset once more, so a write is allowed in the
  // first two cycles of the reset.
  bit [1:0] reset_history = '0;
  logic     write;

  assign write = ce_in === 1'b1 && we_in === 1'b1;

  always @(posedge clk) begin
    if (norfork_cell_checks_pkg::reset_seen) begin
      if (norfork_cell_checks_pkg::clk_reset && reset_history == 2'b11) begin
        assert (!write)
          else $error("SRAM written while its logic is in reset");
      end
      if (is_bank && !norfork_cell_checks_pkg::clk_reset) begin
        assert (!(write && norfork_cell_checks_pkg::lane_gate))
          else $error("bank written while the lane clock gate is open");
        assert (!(write && norfork_cell_checks_pkg::solver_gate))
          else $error("bank written while the solver clock gate is open");
      end
    end
    reset_history <= {reset_history[0], norfork_cell_checks_pkg::clk_reset};
  end

endmodule

bind norfork_rpt norfork_reset_model u_reset_model (
  .clk   (clk),
  .rst_n (rst_n)
);

bind ICGx2_ASAP7_75t_L norfork_gate_cell_checks u_gate_cell_checks (
  .CLK (CLK),
  .ENA (ENA)
);

bind fakeram_256x64 norfork_sram_cell_checks u_sram_cell_checks (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

bind fakeram7_128x64 norfork_sram_cell_checks u_sram_cell_checks (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
