`timescale 1ns/1ps

package norfork_solver_checks_pkg;

  localparam int SOLVE_LIMIT = 3500;

  int solvers      = 0;
  int writes       = 0;
  int unit_writes [4] = '{0, 0, 0, 0};
  int compared     = 0;
  int recip_waits  = 0;
  int solves       = 0;
  int worst_solve  = 0;
  int errors       = 0;

  localparam string UNIT_NAME [4] = '{"mul", "add", "load", "recip"};

  // Binary32 as the solver computes it: subnormal operands count as zero.
  // Only results that are finite, normal and clear of the subnormal range
  // are judged, because there the solver rounds exactly as IEEE 754 does.
  // The operands are widened to binary64 by hand and the result rounded back
  // to nearest even by hand, since simulators differ in how they hold a
  // shortreal. A product of two binary32 values is exact in binary64, and so
  // is a sum unless one operand lies far below the other's last bit.
  function automatic real widen(input logic [31:0] a);
    if (a[30:23] == 8'd0) begin
      return $bitstoreal({a[31], 63'd0});
    end
    return $bitstoreal({a[31], 11'(int'(a[30:23]) - 127 + 1023), a[22:0], 29'd0});
  endfunction

  function automatic logic [31:0] narrow(input real r);
    logic [63:0] bits;
    logic [24:0] kept;
    logic [28:0] rest;
    int exponent;
    bits = $realtobits(r);
    if (bits[62:0] == 63'd0) begin
      return {bits[63], 31'd0};
    end
    exponent = int'(bits[62:52]) - 1023 + 127;
    kept = {2'b01, bits[51:29]};
    rest = bits[28:0];
    if (rest[28] && ((rest[27:0] != 28'd0) || kept[0])) begin
      kept = kept + 25'd1;
    end
    if (kept[24]) begin
      exponent++;
      kept = kept >> 1;
    end
    if ((exponent <= 0) || (exponent >= 255)) begin
      return {bits[63], 8'hFF, 23'd1};
    end
    return {bits[63], 8'(exponent), kept[22:0]};
  endfunction

  function automatic bit expected(input bit product, input logic [31:0] a, input logic [31:0] b,
                                  output logic [31:0] y);
    logic [31:0] r;
    if ($isunknown({a, b}) || (a[30:23] == 8'hFF) || (b[30:23] == 8'hFF)) begin
      return 1'b0;
    end
    r = narrow(product ? widen(a) * widen(b) : widen(a) + widen(b));
    y = r;
    return (r[30:0] == 31'd0) || ((r[30:23] >= 8'd2) && (r[30:23] <= 8'd253));
  endfunction

endpackage

// register file write port
module norfork_solver_checks #(
  parameter int LATENCY = 4
) (
  input logic        clk,
  input logic        rst,
  input logic        issue,
  input logic [3:0]  kind,
  input logic [4:0]  dst,
  input logic        writes_result,
  input logic [31:0] read_a,
  input logic [31:0] read_b,
  input logic        mul_write,
  input logic        add_write,
  input logic        load_write,
  input logic        recip_write,
  input logic        recip_done,
  input logic        wr_en,
  input logic [4:0]  wr_dst,
  input logic [31:0] wr_data,
  input logic        assembly_start,
  input logic        moment_read,
  input logic        back,
  input logic        coef_write,
  input logic        solution_write
);

  import norfork_solver_checks_pkg::*;

  localparam logic [3:0] K_MUL   = 4'd1;
  localparam logic [3:0] K_ADD   = 4'd2;
  localparam logic [3:0] K_SUB   = 4'd3;
  localparam logic [3:0] K_RECIP = 4'd4;
  localparam logic [3:0] K_LOAD  = 4'd5;
  localparam logic [3:0] K_MLOAD = 4'd7;

  localparam int U_MUL   = 0;
  localparam int U_ADD   = 1;
  localparam int U_LOAD  = 2;
  localparam int U_RECIP = 3;

  typedef struct {
    longint      due;
    int          unit;
    logic [4:0]  dst;
    bit          judged;
    logic [31:0] value;
  } result_t;

  string   scope;
  longint  cycle = 0;
  result_t pending [$];
  bit      recip_pending = 1'b0;
  logic [4:0] recip_dst;
  longint  recip_issued;

  initial begin
    scope = $sformatf("%m");
    solvers++;
  end

  task automatic fail(input string message);
    $error("solver_checks: %s: cycle %0d: %s", scope, cycle, message);
    errors++;
    if (errors >= 20) begin
      $fatal(1, "solver_checks: run stopped after %0d errors", errors);
    end
  endtask

  // results in flight from issue to the port
  bit [3:0] request;
  int       requests;

  always @(posedge clk) begin
    cycle++;
    if (rst !== 1'b0) begin
      pending.delete();
      recip_pending = 1'b0;
    end else begin
      request  = {recip_write === 1'b1, load_write === 1'b1, add_write === 1'b1, mul_write === 1'b1};
      requests = $countones(request);
      if (requests > 1) begin
        fail($sformatf("%0d units write the register file in one cycle (mul %b, add %b, load %b, recip %b)",
                       requests, request[U_MUL], request[U_ADD], request[U_LOAD], request[U_RECIP]));
      end
      if ($isunknown({mul_write, add_write, load_write, recip_write, recip_done, wr_en})) begin
        fail("write request unknown");
      end
      if ((recip_write === 1'b1) && (recip_done !== 1'b1)) begin
        fail("reciprocal write without a result");
      end
      if ((recip_done === 1'b1) && (recip_write !== 1'b1)) begin
        recip_waits++;
      end
      if (wr_en !== (requests != 0)) begin
        fail($sformatf("write port enable %b with %0d requests", wr_en, requests));
      end
      if ((wr_en === 1'b1) && (wr_dst >= 5'd27)) begin
        fail($sformatf("port write to conversion register %0d is lost", wr_dst));
      end

      // a pipelined unit writes exactly LATENCY cycles after issue
      while ((pending.size() != 0) && (pending[0].due <= cycle)) begin
        result_t due;
        due = pending.pop_front();
        if (due.due < cycle) begin
          fail($sformatf("%s result for r%0d due in cycle %0d was never written", UNIT_NAME[due.unit], due.dst, due.due));
        end else if (!request[due.unit]) begin
          fail($sformatf("%s result for r%0d issued in cycle %0d is dropped", UNIT_NAME[due.unit], due.dst, due.due - LATENCY));
        end else begin
          request[due.unit] = 1'b0;
          writes++;
          unit_writes[due.unit]++;
          if ((wr_en !== 1'b1) || (wr_dst !== due.dst)) begin
            fail($sformatf("%s result for r%0d is dropped, the port writes r%0d", UNIT_NAME[due.unit], due.dst, wr_dst));
          end else if (due.judged) begin
            compared++;
            if (wr_data !== due.value) begin
              fail($sformatf("%s result for r%0d is %h, not %h", UNIT_NAME[due.unit], due.dst, wr_data, due.value));
            end
          end
        end
      end

      // the reciprocal holds its result until the port is free
      if (request[U_RECIP]) begin
        request[U_RECIP] = 1'b0;
        if (!recip_pending) begin
          fail("reciprocal write with no reciprocal issued");
        end else begin
          recip_pending = 1'b0;
          writes++;
          unit_writes[U_RECIP]++;
          if ((wr_en !== 1'b1) || (wr_dst !== recip_dst)) begin
            fail($sformatf("recip result for r%0d is dropped, the port writes r%0d", recip_dst, wr_dst));
          end
        end
      end
      if (request != 4'd0) begin
        fail($sformatf("write with no result due (mul %b, add %b, load %b)",
                       request[U_MUL], request[U_ADD], request[U_LOAD]));
      end

      if ((issue === 1'b1) && (writes_result === 1'b1)) begin
        if (kind == K_RECIP) begin
          if (recip_pending) begin
            fail($sformatf("recip result for r%0d issued in cycle %0d is dropped by a new reciprocal", recip_dst, recip_issued));
          end
          recip_pending = 1'b1;
          recip_dst     = dst;
          recip_issued  = cycle;
        end else begin
          result_t next;
          next.due    = cycle + LATENCY;
          next.dst    = dst;
          next.judged = 1'b0;
          next.value  = '0;
          case (kind)
            K_MUL: begin
              next.unit   = U_MUL;
              next.judged = expected(1'b1, read_a, read_b, next.value);
            end
            K_ADD: begin
              next.unit   = U_ADD;
              next.judged = expected(1'b0, read_a, read_b, next.value);
            end
            K_SUB: begin
              next.unit   = U_ADD;
              next.judged = expected(1'b0, read_a, {~read_b[31], read_b[30:0]}, next.value);
            end
            default: begin
              next.unit = U_LOAD;
            end
          endcase
          pending.push_back(next);
        end
      end
    end
  end

  // Solve time, from the first moment read after the assembly starts to the
  // last solution word or coefficient written by the back substitution.
  bit     solving = 1'b0;
  bit     reading = 1'b0;
  bit     was_back = 1'b0;
  longint first_read;
  longint last_write;

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      solving  = 1'b0;
      reading  = 1'b0;
      was_back = 1'b0;
    end else begin
      if (assembly_start === 1'b1) begin
        solving    = 1'b1;
        reading    = 1'b0;
        last_write = 0;
      end else if (solving && !reading && (moment_read === 1'b1)) begin
        reading    = 1'b1;
        first_read = cycle;
      end
      if (solving && (back === 1'b1) && ((coef_write === 1'b1) || (solution_write === 1'b1))) begin
        last_write = cycle;
      end
      if (solving && was_back && (back !== 1'b1)) begin
        int cycles;
        solving = 1'b0;
        if (!reading || (last_write == 0)) begin
          fail("solve ended without a moment read or a coefficient write");
        end else begin
          cycles = int'(last_write - first_read + 1);
          if ($test$plusargs("solve_cycles")) begin
            $display("solver_checks: solve of %0d cycles, moment read in cycle %0d", cycles, first_read);
          end
          solves++;
          if (cycles > worst_solve) begin
            worst_solve = cycles;
          end
          if (cycles > SOLVE_LIMIT) begin
            fail($sformatf("solve of %0d cycles exceeds %0d", cycles, SOLVE_LIMIT));
          end
        end
      end
      was_back = back === 1'b1;
    end
  end

endmodule

// end of run summary, once for the bench
module norfork_solver_checks_summary;

  import norfork_solver_checks_pkg::*;

  final begin
    $display("solver_checks: %0d solvers, %0d writes (mul %0d, add %0d, load %0d, recip %0d), %0d values compared, %0d reciprocal cycles held, %0d solves",
             solvers, writes, unit_writes[0], unit_writes[1], unit_writes[2], unit_writes[3], compared, recip_waits, solves);
    if (solves != 0) begin
      $display("FIGURE solve_cycles %0d", worst_solve);
    end
    if (solvers == 0) begin
      $error("solver_checks: bound to no solver");
    end else if (writes == 0) begin
      $error("solver_checks: no register file write was judged");
    end
  end

endmodule

bind norfork_solver norfork_solver_checks u_solver_checks (
  .clk            (clk),
  .rst            (rst),
  .issue          (issue),
  .kind           (op_kind),
  .dst            (op_dst),
  .writes_result  (need_d),
  .read_a         (read_a),
  .read_b         (read_b),
  .mul_write      (mul_write),
  .add_write      (add_write),
  .load_write     (load_write),
  .recip_write    (recip_write),
  .recip_done     (recip_done),
  .wr_en          (wr_en),
  .wr_dst         (wr_dst),
  .wr_data        (wr_data),
  .assembly_start (asm_start),
  .moment_read    (asm_rd_en),
  .back           (state == S_BACK),
  .coef_write     (q_valid_late),
  .solution_write (mem_en & mem_we & ~mem_moment)
);

bind norfork_tb norfork_solver_checks_summary u_solver_checks_summary ();
