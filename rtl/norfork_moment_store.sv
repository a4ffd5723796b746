module norfork_moment_store #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][7:0]  lane_addr,
  input  logic [LANES-1:0][47:0] lane_data,
  output logic [LANES-1:0]       lane_grant,
  input  logic                   sol_en,
  input  logic                   sol_we,
  input  logic [7:0]             sol_addr,
  input  logic [63:0]            sol_wdata,
  output logic [63:0]            sol_rdata
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // round-robin grant, starting after the lane granted last
  logic [LANE_BITS-1:0] last_lane;
  logic [LANE_BITS-1:0] next_lane;
  logic                 any_valid;
  logic [LANE_BITS-1:0] candidate;

  always_comb begin
    lane_grant = '0;
    next_lane  = last_lane;
    any_valid  = 1'b0;
    for (int k = 1; k <= LANES; k++) begin
      candidate = last_lane + LANE_BITS'(k);
      if (!any_valid && lane_valid[candidate]) begin
        any_valid             = 1'b1;
        next_lane             = candidate;
        lane_grant[candidate] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      last_lane <= LANE_BITS'(LANES - 1);
    end else begin
      last_lane <= next_lane;
    end
  end

  // lane write, one cycle behind the grant
  logic        write_pending;
  logic [7:0]  write_addr;
  logic [47:0] write_data;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= any_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (any_valid) begin
      write_addr <= lane_addr[next_lane];
      write_data <= lane_data[next_lane];
    end
  end

  // a lane write takes the port; a solver request in the same cycle is not performed
  logic        port_en;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [63:0] port_wdata;

  assign port_en    = write_pending || sol_en;
  assign port_we    = write_pending || sol_we;
  assign port_addr  = write_pending ? write_addr : sol_addr;
  assign port_wdata = write_pending ? {{16{write_data[47]}}, write_data} : sol_wdata;

  norfork_sram_256x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (port_en),
    .we      (port_we),
    .addr    (port_addr),
    .wdata   (port_wdata),
    .rdata   (sol_rdata)
  );

endmodule
