module norfork_solver_program (
  input  logic [2:0] phase,
  input  logic [4:0] row,
  input  logic [5:0] step,
  input  logic       first_pass,
  input  logic [5:0] shift,
  output logic [3:0] kind,
  output logic [4:0] dst,
  output logic [5:0] src_a,
  output logic [5:0] src_b,
  output logic [7:0] addr,
  output logic       half,
  output logic       aux,
  output logic [4:0] index,
  output logic       row_end
);

  // phases
  localparam logic [2:0] PH_INIT = 3'd0;
  localparam logic [2:0] PH_FWD  = 3'd1;
  localparam logic [2:0] PH_BACK = 3'd2;
  localparam logic [2:0] PH_COPY = 3'd3;
  localparam logic [2:0] PH_EMIT = 3'd4;
  localparam logic [2:0] PH_PRED = 3'd5;

  // operations
  localparam logic [3:0] K_NOP    = 4'd0;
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

  // constant operands
  localparam logic [5:0] C_MEAS_PREC = 6'd32;
  localparam logic [5:0] C_PROC_VAR  = 6'd33;
  localparam logic [5:0] C_INIT_MEAN = 6'd34;
  localparam logic [5:0] C_INIT_VAR  = 6'd35;
  localparam logic [5:0] C_EGO_FRAC  = 6'd36;
  localparam logic [5:0] C_ONE       = 6'd37;

  // factorization registers, four row slots each
  localparam logic [5:0] R_INVD = 6'd0;
  localparam logic [5:0] R_Z    = 6'd4;
  localparam logic [5:0] R_L1   = 6'd8;
  localparam logic [5:0] R_L2   = 6'd12;
  localparam logic [5:0] R_T    = 6'd16;
  localparam logic [5:0] R_W1   = 6'd17;
  localparam logic [5:0] R_W2   = 6'd18;
  localparam logic [5:0] R_W3   = 6'd19;
  localparam logic [5:0] R_L3   = 6'd20;
  localparam logic [5:0] R_P0   = 6'd21;
  localparam logic [5:0] R_P1   = 6'd22;
  localparam logic [5:0] R_P2   = 6'd23;
  localparam logic [5:0] R_P3   = 6'd24;
  localparam logic [5:0] R_MEAN = 6'd25;
  localparam logic [5:0] R_PREC = 6'd26;
  localparam logic [5:0] R_CV0  = 6'd27;
  localparam logic [5:0] R_CVB  = 6'd31;

  // substitution registers, two row parities each but for x
  localparam logic [5:0] R_X    = 6'd0;
  localparam logic [5:0] R_LB1  = 6'd8;
  localparam logic [5:0] R_LB2  = 6'd10;
  localparam logic [5:0] R_LB3  = 6'd12;
  localparam logic [5:0] R_XP   = 6'd14;
  localparam logic [5:0] R_DIFF = 6'd16;
  localparam logic [5:0] R_Q1   = 6'd18;
  localparam logic [5:0] R_Q2   = 6'd20;
  localparam logic [5:0] R_Q3   = 6'd22;

  // prediction registers
  localparam logic [5:0] R_MA   = 6'd0;
  localparam logic [5:0] R_VA   = 6'd1;
  localparam logic [5:0] R_MB   = 6'd2;
  localparam logic [5:0] R_VB   = 6'd3;
  localparam logic [5:0] R_GG   = 6'd4;
  localparam logic [5:0] R_FF   = 6'd5;
  localparam logic [5:0] R_MNEW = 6'd6;
  localparam logic [5:0] R_VNEW = 6'd7;
  localparam logic [5:0] R_PNEW = 6'd12;
  localparam logic [5:0] R_G    = 6'd13;

  // store layout, one word per row
  localparam logic [7:0] A_L12  = 8'd0;
  localparam logic [7:0] A_INVY = 8'd20;
  localparam logic [7:0] A_L3   = 8'd40;
  localparam logic [7:0] A_PRIOR = 8'd60;
  localparam logic [7:0] A_SOL  = 8'd80;
  localparam logic [7:0] A_STATE = 8'd224;

  // row slots
  logic [5:0] s0;
  logic [5:0] sm1;
  logic [5:0] sm2;
  logic [5:0] sm3;
  logic [5:0] sp1;
  logic [5:0] sp2;
  logic [5:0] sp3;
  logic [4:0] rm1;
  logic [4:0] rm2;
  logic [4:0] rm3;
  logic [7:0] r8;
  logic [7:0] ahead;
  logic [5:0] par;
  logic [5:0] parn;
  logic [7:0] prior_or_sol;

  assign rm1   = row - 5'd1;
  assign rm2   = row - 5'd2;
  assign rm3   = row - 5'd3;
  assign s0    = {4'd0, row[1:0]};
  assign sm1   = {4'd0, rm1[1:0]};
  assign sm2   = {4'd0, rm2[1:0]};
  assign sm3   = {4'd0, rm3[1:0]};
  assign sp1   = {4'd0, row[1:0] + 2'd1};
  assign sp2   = {4'd0, row[1:0] + 2'd2};
  assign sp3   = {4'd0, row[1:0] + 2'd3};
  assign r8    = {3'd0, row};
  assign par   = {5'd0, row[0]};
  assign parn  = {5'd0, ~row[0]};
  assign prior_or_sol = first_pass ? A_PRIOR : A_SOL;
  assign ahead = {3'd0, row} + {2'd0, shift};

  logic has1;
  logic has2;
  logic has3;
  logic below1;
  logic below2;
  logic below3;
  logic tail;
  logic en;

  assign has1   = row >= 5'd1;
  assign has2   = row >= 5'd2;
  assign has3   = row >= 5'd3;
  assign below1 = row <= 5'd17;
  assign below2 = row <= 5'd16;
  assign below3 = row <= 5'd15;
  assign tail   = row == 5'd19;

  always_comb begin
    kind    = K_NOP;
    dst     = 5'd0;
    src_a   = 6'd0;
    src_b   = 6'd0;
    addr    = 8'd0;
    half    = 1'b0;
    aux     = 1'b0;
    index   = row;
    row_end = 1'b0;
    en      = 1'b1;

    case (phase)
      PH_INIT: begin
        case (step)
          6'd0: begin
            kind  = K_RECIP;
            dst   = R_PNEW[4:0];
            src_a = C_INIT_VAR;
            en    = row == 5'd0;
          end
          6'd1: begin
            kind  = K_MSTORE;
            src_a = C_INIT_MEAN;
            src_b = C_INIT_VAR;
            addr  = A_STATE + r8;
          end
          6'd2: begin
            kind  = K_STORE;
            src_a = C_INIT_MEAN;
            src_b = R_PNEW;
            addr  = A_PRIOR + r8;
          end
          default: begin
            kind    = K_QOUT;
            src_a   = C_INIT_MEAN;
            row_end = 1'b1;
          end
        endcase
      end

      PH_FWD: begin
        en = ~tail;
        case (tail ? step + 6'd40 : step)
          // after row 18: y[18] and the first operands of the substitution
          6'd40: begin
            kind  = K_MUL;
            dst   = R_MEAN[4:0];
            src_a = R_Z + sm1;
            src_b = R_INVD + sm1;
            en    = 1'b1;
          end
          6'd41: begin
            kind = K_LOAD;
            dst  = 5'(R_XP + parn);
            addr = prior_or_sol + {3'd0, rm1};
            en   = 1'b1;
          end
          6'd42: begin
            kind  = K_STORE;
            src_a = R_MEAN;
            src_b = R_INVD + sm1;
            addr  = A_INVY + {3'd0, rm1};
            en    = 1'b1;
          end
          6'd43: begin
            kind    = K_LOAD;
            dst     = 5'(R_X + sm1);
            addr    = A_INVY + {3'd0, rm1};
            en      = 1'b1;
            row_end = 1'b1;
          end
          // prior and assembly
          6'd0: begin
            kind = K_LOAD;
            dst  = R_MEAN[4:0];
            addr = A_PRIOR + r8;
          end
          6'd1: begin
            kind = K_LOAD;
            dst  = R_PREC[4:0];
            addr = A_PRIOR + r8;
            half = 1'b1;
          end
          6'd2: begin
            kind  = K_MUL;
            dst   = R_T[4:0];
            src_a = R_CV0;
            src_b = C_MEAS_PREC;
          end
          6'd3: begin
            kind  = K_MUL;
            dst   = R_W1[4:0];
            src_a = R_CV0 + 6'd1;
            src_b = C_MEAS_PREC;
            en    = ~tail & has1;
          end
          6'd4: begin
            kind  = K_MUL;
            dst   = R_W2[4:0];
            src_a = R_CV0 + 6'd2;
            src_b = C_MEAS_PREC;
            en    = ~tail & has2;
          end
          6'd5: begin
            kind  = K_MUL;
            dst   = R_W3[4:0];
            src_a = R_CV0 + 6'd3;
            src_b = C_MEAS_PREC;
            en    = ~tail & has3;
          end
          6'd6: begin
            kind  = K_MUL;
            dst   = 5'(R_Z + s0);
            src_a = R_CVB;
            src_b = C_MEAS_PREC;
            aux   = 1'b1;
          end
          6'd7: begin
            kind  = K_MUL;
            dst   = R_P0[4:0];
            src_a = R_MEAN;
            src_b = R_PREC;
          end
          6'd8: begin
            kind  = K_MUL;
            dst   = R_L3[4:0];
            src_a = R_W3;
            src_b = R_INVD + sm3;
            en    = ~tail & has3;
          end
          6'd9: begin
            kind  = K_MUL;
            dst   = R_P1[4:0];
            src_a = R_W3;
            src_b = R_L1 + sm2;
            en    = ~tail & has3;
          end
          6'd10: begin
            kind  = K_MUL;
            dst   = R_P2[4:0];
            src_a = R_W3;
            src_b = R_L2 + sm1;
            en    = ~tail & has3;
          end
          6'd11: begin
            kind  = K_ADD;
            dst   = R_T[4:0];
            src_a = R_T;
            src_b = R_PREC;
          end
          6'd12: begin
            kind  = K_ADD;
            dst   = 5'(R_Z + s0);
            src_a = R_Z + s0;
            src_b = R_P0;
          end
          // off-diagonal entries
          6'd13: begin
            kind  = K_SUB;
            dst   = R_W2[4:0];
            src_a = R_W2;
            src_b = R_P1;
            en    = ~tail & has3;
          end
          6'd14: begin
            kind  = K_SUB;
            dst   = R_W1[4:0];
            src_a = R_W1;
            src_b = R_P2;
            en    = ~tail & has3;
          end
          6'd15: begin
            kind  = K_MUL;
            dst   = R_P1[4:0];
            src_a = R_W3;
            src_b = R_L3;
            en    = ~tail & has3;
          end
          6'd16: begin
            kind  = K_MUL;
            dst   = R_P0[4:0];
            src_a = R_L3;
            src_b = R_Z + sm3;
            en    = ~tail & has3;
          end
          6'd17: begin
            kind  = K_MUL;
            dst   = 5'(R_L2 + s0);
            src_a = R_W2;
            src_b = R_INVD + sm2;
            en    = ~tail & has2;
          end
          6'd18: begin
            kind  = K_MUL;
            dst   = R_P3[4:0];
            src_a = R_W2;
            src_b = R_L1 + sm1;
            en    = ~tail & has2;
          end
          6'd19: begin
            kind  = K_SUB;
            dst   = R_T[4:0];
            src_a = R_T;
            src_b = R_P1;
            en    = ~tail & has3;
          end
          6'd20: begin
            kind  = K_SUB;
            dst   = 5'(R_Z + s0);
            src_a = R_Z + s0;
            src_b = R_P0;
            en    = ~tail & has3;
          end
          6'd21: begin
            kind  = K_SUB;
            dst   = R_W1[4:0];
            src_a = R_W1;
            src_b = R_P3;
            en    = ~tail & has2;
          end
          6'd22: begin
            kind  = K_MUL;
            dst   = R_P2[4:0];
            src_a = R_W2;
            src_b = R_L2 + s0;
            en    = ~tail & has2;
          end
          6'd23: begin
            kind  = K_MUL;
            dst   = R_P3[4:0];
            src_a = R_L2 + s0;
            src_b = R_Z + sm2;
            en    = ~tail & has2;
          end
          6'd24: begin
            kind  = K_SUB;
            dst   = R_T[4:0];
            src_a = R_T;
            src_b = R_P2;
            en    = ~tail & has2;
          end
          6'd25: begin
            kind  = K_SUB;
            dst   = 5'(R_Z + s0);
            src_a = R_Z + s0;
            src_b = R_P3;
            en    = ~tail & has2;
          end
          // pivot, waiting on the previous reciprocal
          6'd26: begin
            kind  = K_MUL;
            dst   = 5'(R_L1 + s0);
            src_a = R_W1;
            src_b = R_INVD + sm1;
            en    = ~tail & has1;
          end
          6'd27: begin
            kind  = K_MUL;
            dst   = R_MEAN[4:0];
            src_a = R_Z + sm1;
            src_b = R_INVD + sm1;
            en    = ~tail & has1;
          end
          6'd28: begin
            kind  = K_MUL;
            dst   = R_P1[4:0];
            src_a = R_W1;
            src_b = R_L1 + s0;
            en    = ~tail & has1;
          end
          6'd29: begin
            kind  = K_STORE;
            src_a = R_MEAN;
            src_b = R_INVD + sm1;
            addr  = A_INVY + {3'd0, rm1};
            en    = ~tail & has1;
          end
          6'd30: begin
            kind  = K_SUB;
            dst   = R_T[4:0];
            src_a = R_T;
            src_b = R_P1;
            en    = ~tail & has1;
          end
          6'd31: begin
            kind  = K_RECIP;
            dst   = 5'(R_INVD + s0);
            src_a = R_T;
            aux   = 1'b1;
          end
          6'd32: begin
            kind  = K_MUL;
            dst   = R_P0[4:0];
            src_a = R_L1 + s0;
            src_b = R_Z + sm1;
            en    = ~tail & has1;
          end
          6'd33: begin
            kind  = K_STORE;
            src_a = R_L1 + s0;
            src_b = R_L2 + s0;
            addr  = A_L12 + r8;
            en    = ~tail & has1;
          end
          6'd34: begin
            kind  = K_STORE;
            src_a = R_L3;
            src_b = R_L3;
            addr  = A_L3 + r8;
            en    = ~tail & has3;
          end
          default: begin
            kind    = K_SUB;
            dst     = 5'(R_Z + s0);
            src_a   = R_Z + s0;
            src_b   = R_P0;
            en      = ~tail & has1;
            row_end = 1'b1;
          end
        endcase
      end

      PH_BACK: begin
        // row i finishes its chain while row i - 1 loads its operands
        case (step)
          6'd0: begin
            kind  = K_MUL;
            dst   = 5'(R_Q1 + par);
            src_a = R_LB1 + par;
            src_b = R_X + sp1;
            en    = below1;
          end
          6'd1: begin
            kind  = K_SUB;
            dst   = 5'(R_DIFF + parn);
            src_a = R_X + sp1;
            src_b = R_XP + parn;
            en    = below1;
          end
          6'd2: begin
            kind  = K_QOUT;
            src_a = R_X + sp1;
            index = row + 5'd1;
            en    = below1;
          end
          6'd3: begin
            kind  = K_STORE;
            src_a = R_X + sp1;
            src_b = R_X + sp1;
            addr  = A_SOL + r8 + 8'd1;
            en    = below1;
          end
          6'd4: begin
            kind = K_LOAD;
            dst  = 5'(R_LB2 + parn);
            addr = A_L12 + r8 + 8'd1;
            half = 1'b1;
            en   = has1 & below1;
          end
          6'd5: begin
            kind  = K_SUB;
            dst   = 5'(R_X + s0);
            src_a = R_X + s0;
            src_b = R_Q1 + par;
            en    = below1;
          end
          6'd6: begin
            kind  = K_CMP;
            src_a = R_DIFF + parn;
            src_b = R_X + sp1;
            en    = below1;
          end
          6'd7: begin
            kind = K_LOAD;
            dst  = 5'(R_LB3 + parn);
            addr = A_L3 + r8 + 8'd2;
            en   = has1 & below2;
          end
          6'd8: begin
            kind = K_LOAD;
            dst  = 5'(R_X + sm1);
            addr = A_INVY + {3'd0, rm1};
            en   = has1;
          end
          6'd9: begin
            kind = K_LOAD;
            dst  = 5'(R_LB1 + parn);
            addr = A_L12 + r8;
            en   = has1;
          end
          6'd10: begin
            kind  = K_SUB;
            dst   = 5'(R_X + s0);
            src_a = R_X + s0;
            src_b = R_Q2 + par;
            en    = below2;
          end
          6'd11: begin
            kind  = K_MUL;
            dst   = 5'(R_Q2 + parn);
            src_a = R_LB2 + parn;
            src_b = R_X + sp1;
            en    = has1 & below1;
          end
          6'd12: begin
            kind = K_LOAD;
            dst  = 5'(R_XP + parn);
            addr = prior_or_sol + {3'd0, rm1};
            en   = has1;
          end
          6'd13: begin
            kind  = K_MUL;
            dst   = 5'(R_Q3 + parn);
            src_a = R_LB3 + parn;
            src_b = R_X + sp2;
            en    = has1 & below2;
          end
          6'd14: begin
            kind    = K_SUB;
            dst     = 5'(R_X + s0);
            src_a   = R_X + s0;
            src_b   = R_Q3 + par;
            en      = below3;
            row_end = has1;
          end
          // row 0 closes its own result
          6'd15: begin
            kind  = K_SUB;
            dst   = 5'(R_DIFF + par);
            src_a = R_X + s0;
            src_b = R_XP + par;
          end
          6'd16: begin
            kind  = K_QOUT;
            src_a = R_X + s0;
          end
          6'd17: begin
            kind  = K_STORE;
            src_a = R_X + s0;
            src_b = R_X + s0;
            addr  = A_SOL + r8;
          end
          default: begin
            kind    = K_CMP;
            src_a   = R_DIFF + par;
            src_b   = R_X + s0;
            row_end = 1'b1;
          end
        endcase
      end

      PH_COPY: begin
        case (step)
          6'd0: begin
            kind = K_LOAD;
            dst  = 5'd0;
            addr = A_SOL + r8;
          end
          6'd1: begin
            kind = K_LOAD;
            dst  = 5'd1;
            addr = A_INVY + r8;
            half = 1'b1;
          end
          default: begin
            kind    = K_MSTORE;
            src_a   = 6'd0;
            src_b   = 6'd1;
            addr    = A_STATE + r8;
            row_end = 1'b1;
          end
        endcase
      end

      PH_EMIT: begin
        case (step)
          6'd0: begin
            kind = K_MLOAD;
            dst  = 5'd0;
            addr = A_STATE + r8;
          end
          default: begin
            kind    = K_EMIT;
            src_a   = 6'd0;
            index   = row + 5'd1;
            row_end = 1'b1;
          end
        endcase
      end

      default: begin
        case (step)
          6'd0: begin
            kind  = K_MUL;
            dst   = R_FF[4:0];
            src_a = C_EGO_FRAC;
            src_b = C_EGO_FRAC;
            en    = row == 5'd0;
          end
          6'd1: begin
            kind  = K_SUB;
            dst   = R_G[4:0];
            src_a = C_ONE;
            src_b = C_EGO_FRAC;
            en    = row == 5'd0;
          end
          6'd2: begin
            kind  = K_MUL;
            dst   = R_GG[4:0];
            src_a = R_G;
            src_b = R_G;
            en    = row == 5'd0;
          end
          6'd3: begin
            kind = K_MLOAD;
            dst  = R_MA[4:0];
            addr = A_STATE + ahead;
            aux  = ahead > 8'd18;
          end
          6'd4: begin
            kind = K_MLOAD;
            dst  = R_VA[4:0];
            addr = A_STATE + ahead;
            half = 1'b1;
            aux  = ahead > 8'd18;
          end
          6'd5: begin
            kind = K_MLOAD;
            dst  = R_MB[4:0];
            addr = A_STATE + ahead + 8'd1;
            aux  = ahead > 8'd17;
          end
          6'd6: begin
            kind = K_MLOAD;
            dst  = R_VB[4:0];
            addr = A_STATE + ahead + 8'd1;
            half = 1'b1;
            aux  = ahead > 8'd17;
          end
          6'd7: begin
            kind  = K_MUL;
            dst   = R_P0[4:0];
            src_a = R_MA;
            src_b = R_G;
          end
          6'd8: begin
            kind  = K_MUL;
            dst   = R_P1[4:0];
            src_a = R_MB;
            src_b = C_EGO_FRAC;
          end
          6'd9: begin
            kind  = K_MUL;
            dst   = R_P2[4:0];
            src_a = R_VA;
            src_b = R_GG;
          end
          6'd10: begin
            kind  = K_MUL;
            dst   = R_P3[4:0];
            src_a = R_VB;
            src_b = R_FF;
          end
          6'd11: begin
            kind  = K_ADD;
            dst   = R_MNEW[4:0];
            src_a = R_P0;
            src_b = R_P1;
          end
          6'd12: begin
            kind  = K_ADD;
            dst   = R_VNEW[4:0];
            src_a = R_P2;
            src_b = R_P3;
          end
          6'd13: begin
            kind  = K_ADD;
            dst   = R_VNEW[4:0];
            src_a = R_VNEW;
            src_b = C_PROC_VAR;
          end
          6'd14: begin
            kind  = K_RECIP;
            dst   = R_PNEW[4:0];
            src_a = R_VNEW;
          end
          6'd15: begin
            kind  = K_MSTORE;
            src_a = R_MNEW;
            src_b = R_VNEW;
            addr  = A_STATE + r8;
          end
          6'd16: begin
            kind  = K_QOUT;
            src_a = R_MNEW;
          end
          default: begin
            kind    = K_STORE;
            src_a   = R_MNEW;
            src_b   = R_PNEW;
            addr    = A_PRIOR + r8;
            row_end = 1'b1;
          end
        endcase
      end
    endcase

    if (~en) begin
      kind = K_NOP;
    end
  end

endmodule
