module norfork_bus_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic         bus_in_valid,
  input  logic [255:0] bus_in_data,
  input  logic [1:0]   bus_in_pair,
  input  logic [10:0]  bus_in_row,
  input  logic [7:0]   bus_in_frame,
  input  logic         bus_in_sol,
  input  logic         bus_in_eof,
  output logic         bus_out_valid,
  output logic [255:0] bus_out_data,
  output logic [1:0]   bus_out_pair,
  output logic [10:0]  bus_out_row,
  output logic [7:0]   bus_out_frame,
  output logic         bus_out_sol,
  output logic         bus_out_eof,
  output logic         north_valid,
  output logic [255:0] north_data,
  output logic [1:0]   north_pair,
  output logic [10:0]  north_row,
  output logic [7:0]   north_frame,
  output logic         north_sol,
  output logic         north_eof
);

  // the valid bits take the internal reset itself, not a local copy, so
  // that the south row is cleared on the edge after it asserts

  // north row
  always_ff @(posedge clk) begin
    if (rst) begin
      north_valid <= 1'b0;
    end else begin
      north_valid <= bus_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    north_data  <= bus_in_data;
    north_pair  <= bus_in_pair;
    north_row   <= bus_in_row;
    north_frame <= bus_in_frame;
    north_sol   <= bus_in_sol;
    north_eof   <= bus_in_eof;
  end

  // middle row
  logic         middle_valid;
  logic [255:0] middle_data;
  logic [1:0]   middle_pair;
  logic [10:0]  middle_row;
  logic [7:0]   middle_frame;
  logic         middle_sol;
  logic         middle_eof;

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= north_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle_data  <= north_data;
    middle_pair  <= north_pair;
    middle_row   <= north_row;
    middle_frame <= north_frame;
    middle_sol   <= north_sol;
    middle_eof   <= north_eof;
  end

  // south row
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_out_valid <= 1'b0;
    end else begin
      bus_out_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_out_data  <= middle_data;
    bus_out_pair  <= middle_pair;
    bus_out_row   <= middle_row;
    bus_out_frame <= middle_frame;
    bus_out_sol   <= middle_sol;
    bus_out_eof   <= middle_eof;
  end

endmodule
