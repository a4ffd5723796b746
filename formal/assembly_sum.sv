module norfork_assembly_sum_miter (
  input logic        clk,
  input logic        rst,
  input logic        start,
  input logic        release_row,
  input logic [63:0] rd_data
);

  logic        rtl_active;
  logic        rtl_rd_en;
  logic [7:0]  rtl_rd_addr;
  logic        rtl_cv_we;
  logic [2:0]  rtl_cv_sel;
  logic [31:0] rtl_cv_data;
  logic        mutant_active;
  logic        mutant_rd_en;
  logic [7:0]  mutant_rd_addr;
  logic        mutant_cv_we;
  logic [2:0]  mutant_cv_sel;
  logic [31:0] mutant_cv_data;

  norfork_solver_assembly u_rtl (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .release_row (release_row),
    .active      (rtl_active),
    .rd_en       (rtl_rd_en),
    .rd_addr     (rtl_rd_addr),
    .rd_data     (rd_data),
    .cv_we       (rtl_cv_we),
    .cv_sel      (rtl_cv_sel),
    .cv_data     (rtl_cv_data)
  );

  norfork_solver_assembly_mutant u_mutant (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .release_row (release_row),
    .active      (mutant_active),
    .rd_en       (mutant_rd_en),
    .rd_addr     (mutant_rd_addr),
    .rd_data     (rd_data),
    .cv_we       (mutant_cv_we),
    .cv_sel      (mutant_cv_sel),
    .cv_data     (mutant_cv_data)
  );

  // reset in the first cycle, every input free after it
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // The registers that no reset sets power up apart in the two copies, so
  // the address is compared where it is read and the converted value where
  // it is written, as the solver uses them.
  always_comb begin
    if (first) begin
      assume (rst);
    end else begin
      assert (rtl_active == mutant_active);
      assert (rtl_rd_en == mutant_rd_en);
      assert (rtl_cv_we == mutant_cv_we);
      if (rtl_rd_en) begin
        assert (rtl_rd_addr == mutant_rd_addr);
      end
      if (rtl_cv_we) begin
        assert (rtl_cv_sel == mutant_cv_sel);
        assert (rtl_cv_data == mutant_cv_data);
      end
    end
  end

  // The solver releases one row per forward row, so the count of released
  // rows never passes 19 and never wraps while the assembly reads. It is
  // assumed here and proved on the solver by released.sby.
  always_comb begin
    if (!first) begin
      assume (!(u_rtl.active & release_row & (u_rtl.released == 5'd31)));
    end
  end

`ifndef OUTPUTS_ONLY
  // induction invariants
  always_comb begin
    if (!first) begin
      assert (u_rtl.released == u_mutant.released);
      assert (u_rtl.tag_valid == u_mutant.tag_valid);
      assert (u_rtl.sum_valid == u_mutant.sum_valid);
      assert (u_rtl.u_convert.s1_valid == u_mutant.u_convert.s1_valid);
      assert (u_rtl.u_convert.s2_valid == u_mutant.u_convert.s2_valid);

      // read position
      if (u_rtl.active) begin
        assert (u_rtl.row == u_mutant.row);
        assert (u_rtl.entry == u_mutant.entry);
        assert (u_rtl.segment == u_mutant.segment);
      end
      for (int k = 0; k < 3; k++) begin
        if (u_rtl.tag_valid[k]) begin
          assert (u_rtl.tag_first[k] == u_mutant.tag_first[k]);
          assert (u_rtl.tag_last[k] == u_mutant.tag_last[k]);
          assert (u_rtl.tag_entry[k] == u_mutant.tag_entry[k]);
        end
      end

      // no gap inside a group
      if (u_rtl.active & ~u_rtl.group_first) begin
        assert (u_rtl.may_read & u_rtl.tag_valid[0]);
      end
      if (u_rtl.tag_valid[0] & ~u_rtl.tag_first[0]) begin
        assert (u_rtl.tag_valid[1]);
      end
      if (u_rtl.tag_valid[1] & ~u_rtl.tag_first[1]) begin
        assert (u_rtl.tag_valid[2]);
      end

      // sums and converter stages
      if (u_rtl.tag_valid[2] & ~u_rtl.tag_first[2]) begin
        assert (u_rtl.sum == u_mutant.sum);
      end
      if (u_rtl.sum_valid) begin
        assert (u_rtl.sum == u_mutant.sum);
        assert (u_rtl.sum_entry == u_mutant.sum_entry);
      end
      if (u_rtl.u_convert.s1_valid) begin
        assert (u_rtl.u_convert.s1_tag == u_mutant.u_convert.s1_tag);
        assert (u_rtl.u_convert.s1_sign == u_mutant.u_convert.s1_sign);
        assert (u_rtl.u_convert.s1_mag == u_mutant.u_convert.s1_mag);
        assert (u_rtl.u_convert.s1_bias == u_mutant.u_convert.s1_bias);
      end
      if (u_rtl.u_convert.s2_valid) begin
        assert (u_rtl.u_convert.s2_tag == u_mutant.u_convert.s2_tag);
        assert (u_rtl.u_convert.s2_sign == u_mutant.u_convert.s2_sign);
        assert (u_rtl.u_convert.s2_zero == u_mutant.u_convert.s2_zero);
        assert (u_rtl.u_convert.s2_norm == u_mutant.u_convert.s2_norm);
        assert (u_rtl.u_convert.s2_exp == u_mutant.u_convert.s2_exp);
      end
    end
  end
`endif

endmodule
