module norfork_solver_assembly (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        release_row,
  output logic        active,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [63:0] rd_data,
  output logic        cv_we,
  output logic [2:0]  cv_sel,
  output logic [31:0] cv_data
);

  // read sequence: row, then entry (offsets 0 to 3, right-hand side 4), then segment
  logic [4:0] row;
  logic [2:0] entry;
  logic [3:0] segment;
  logic [4:0] released;

  logic [3:0] seg_first;
  logic [3:0] seg_last;
  logic [4:0] seg_limit;
  logic       entry_last;
  logic       group_last;
  logic       may_read;

  assign seg_first  = (row > 5'd3) ? 4'(row - 5'd3) : 4'd0;
  assign seg_limit  = (entry == 3'd4) ? row : row - {2'd0, entry};
  assign seg_last   = (seg_limit > 5'd15) ? 4'd15 : seg_limit[3:0];
  assign group_last = segment == seg_last;
  assign entry_last = entry == 3'd4;
  assign may_read   = active & (row <= released);

  // moment index of (k - s, k - o - s), or 10 + k - s on the right-hand side
  logic [2:0] local_row;
  logic [2:0] local_col;
  logic [3:0] moment;

  assign local_row = 3'(row - {1'b0, segment});
  assign local_col = 3'(local_row - entry);

  always_comb begin
    case (local_row[1:0])
      2'd0:    moment = 4'd0;
      2'd1:    moment = 4'd1;
      2'd2:    moment = 4'd3;
      default: moment = 4'd6;
    endcase
    if (entry == 3'd4) begin
      moment = 4'd10 + {2'd0, local_row[1:0]};
    end else begin
      moment = moment + {2'd0, local_col[1:0]};
    end
  end

  logic [7:0] word;

  assign word = {segment, 4'd0} - {3'd0, segment, 1'b0} + {4'd0, moment};

  always_ff @(posedge clk) begin
    if (rst) begin
      active   <= 1'b0;
      rd_en    <= 1'b0;
      released <= 5'd0;
    end else begin
      rd_en <= may_read;
      if (start) begin
        active   <= 1'b1;
        released <= 5'd0;
      end else begin
        if (release_row) begin
          released <= released + 5'd1;
        end
        if (may_read & group_last & entry_last & (row == 5'd18)) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row     <= 5'd0;
      entry   <= 3'd0;
      segment <= 4'd0;
    end else if (may_read) begin
      if (~group_last) begin
        segment <= segment + 4'd1;
      end else if (~entry_last) begin
        segment <= seg_first;
        entry   <= ((entry == 3'd3) | ({2'd0, entry} == row)) ? 3'd4 : entry + 3'd1;
      end else begin
        row     <= row + 5'd1;
        entry   <= 3'd0;
        segment <= (row >= 5'd3) ? 4'(row - 5'd2) : 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= word;
  end

  // read data returns two cycles after the command
  logic [2:0] tag_entry [3];
  logic [2:0] tag_first;
  logic [2:0] tag_last;
  logic [2:0] tag_valid;
  logic       group_first;

  assign group_first = segment == seg_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], may_read};
    end
    tag_entry[0] <= entry;
    tag_entry[1] <= tag_entry[0];
    tag_entry[2] <= tag_entry[1];
    tag_first    <= {tag_first[1:0], group_first};
    tag_last     <= {tag_last[1:0], group_last};
  end

  // exact integer sums
  logic [50:0] sum;
  logic        sum_valid;
  logic [2:0]  sum_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= tag_valid[2] & tag_last[2];
    end
    if (tag_valid[2]) begin
      sum <= (tag_first[2] ? 51'd0 : sum) + rd_data[50:0];
    end
    sum_entry <= tag_entry[2];
  end

  logic [5:0] scale;

  assign scale = (sum_entry == 3'd4) ? 6'd23 : 6'd38;

  norfork_fp_from_int #(
    .WIDTH (51),
    .TAG   (3)
  ) u_convert (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (sum_valid),
    .in_tag    (sum_entry),
    .value     (sum),
    .scale     (scale),
    .out_valid (cv_we),
    .out_tag   (cv_sel),
    .y         (cv_data)
  );

endmodule
