module norfork_ring_node
  import norfork_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        ring_clk,
  input  logic        rst,

  input  logic        ring_in_valid,
  input  logic        ring_in_last,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_last,
  output logic [7:0]  ring_out_data,

  output logic        cfg_req,
  input  logic        cfg_ack,
  output cfg_t        committed_cfg,
  output logic        ego_req,
  input  logic        ego_ack,
  output logic [15:0] committed_ego,
  input  logic        reload_req,
  input  logic        clk_in_reset,
  input  logic        clk_cfg_valid
);

  localparam logic [31:0] ID_VALUE = 32'h4E525054;

  localparam cfg_t SHADOW_RESET = '{
    pair_id:        2'd0,
    band_first:     11'd600,
    band_last:      11'd1000,
    beats_per_row:  8'd240,
    conf_min:       8'd128,
    disp_min:       16'd16,
    disp_max:       16'd65535,
    focal_baseline: 16'd6720,
    baseline_mm:    16'd300,
    horizon_row:    11'd540,
    cam_height_mm:  16'd1300,
    gate_mm:        16'd300,
    tukey_c:        16'd200,
    tukey_inv:      24'd83886,
    meas_prec:      32'h39D1B717,
    pivot_floor:    32'h358637BD,
    conv_thresh:    32'h3F800000,
    proc_var:       32'h42C80000,
    init_mean:      32'h00000000,
    init_var:       32'h49742400
  };

  // crossings from the clk domain
  logic cfg_ack_sync;
  logic ego_ack_sync;
  logic reload_sync;
  logic clk_reset_sync;
  logic clk_valid_sync;

  norfork_sync u_sync_cfg_ack (
    .clk (ring_clk),
    .rst (rst),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  norfork_sync u_sync_ego_ack (
    .clk (ring_clk),
    .rst (rst),
    .d   (ego_ack),
    .q   (ego_ack_sync)
  );

  norfork_sync u_sync_reload (
    .clk (ring_clk),
    .rst (rst),
    .d   (reload_req),
    .q   (reload_sync)
  );

  norfork_sync u_sync_clk_reset (
    .clk (ring_clk),
    .rst (rst),
    .d   (clk_in_reset),
    .q   (clk_reset_sync)
  );

  norfork_sync u_sync_clk_valid (
    .clk (ring_clk),
    .rst (rst),
    .d   (clk_cfg_valid),
    .q   (clk_valid_sync)
  );

  // status
  logic       committed_valid;
  logic       cfg_pending;
  logic       ego_pending;
  logic [5:0] status;

  assign cfg_pending = cfg_req | cfg_ack_sync;
  assign ego_pending = ego_req | ego_ack_sync;

  assign status[0] = clk_reset_sync;
  assign status[1] = cfg_pending;
  assign status[2] = ego_pending;
  assign status[3] = committed_valid;
  assign status[4] = clk_valid_sync;
  assign status[5] = (LANES == 4);

  // packet framing
  logic       discard;
  logic [2:0] position;
  logic       byte_taken;

  assign byte_taken = ring_in_valid & ~discard & ~rst;

  // a node that leaves reset in the middle of a packet must drop the rest of
  // it, so the discard flag follows ring_in_valid while the reset is asserted.
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      discard <= ring_in_valid;
    end else if (!ring_in_valid) begin
      discard <= 1'b0;
    end
  end

  // position 7 marks a run of valid that went past byte 6 without
  // ring_in_last. It is forwarded and never executed.
  always_ff @(posedge ring_clk) begin
    if (rst || !byte_taken || ring_in_last) begin
      position <= 3'd0;
    end else if (position != 3'd7) begin
      position <= position + 3'd1;
    end
  end

  // request fields
  logic       addressed;
  logic [7:0] command;
  logic [7:0] address;
  logic [23:0] data_low;

  always_ff @(posedge ring_clk) begin
    if (byte_taken && position == 3'd0) begin
      addressed <= (ring_in_data == 8'h00);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (byte_taken && position == 3'd1) begin
      command <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (byte_taken && position == 3'd2) begin
      address <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (byte_taken && position >= 3'd3 && position <= 3'd5) begin
      data_low <= {ring_in_data, data_low[23:8]};
    end
  end

  // command decode
  logic cmd_write;
  logic cmd_read;

  assign cmd_write = (command == 8'h01);
  assign cmd_read  = (command == 8'h02);

  // the refusal is decided when the command byte passes, because the
  // response flag leaves with that byte. The decision is kept for the last
  // byte so that the response and the action always agree.
  logic refuse_cfg;
  logic refuse_ego;
  logic response_refused;
  logic cfg_commit_taken;
  logic ego_commit_taken;

  assign refuse_cfg = status[0] | status[1];
  assign refuse_ego = status[0] | status[2];

  assign response_refused = ((ring_in_data == 8'h03) & refuse_cfg) | ((ring_in_data == 8'h04) & refuse_ego);

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      cfg_commit_taken <= 1'b0;
      ego_commit_taken <= 1'b0;
    end else if (byte_taken && position == 3'd1) begin
      cfg_commit_taken <= addressed & (ring_in_data == 8'h03) & ~refuse_cfg;
      ego_commit_taken <= addressed & (ring_in_data == 8'h04) & ~refuse_ego;
    end else if (position == 3'd0) begin
      cfg_commit_taken <= 1'b0;
      ego_commit_taken <= 1'b0;
    end
  end

  // execute at the last byte of a whole packet
  logic        execute;
  logic [31:0] write_data;

  assign execute    = byte_taken & ring_in_last & (position == 3'd6) & addressed;
  assign write_data = {ring_in_data, data_low};

  // configuration shadows
  cfg_t        shadow;
  logic [15:0] ego_shadow;
  logic        write_now;

  assign write_now = execute & cmd_write;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      shadow     <= SHADOW_RESET;
      ego_shadow <= 16'd0;
    end else if (write_now) begin
      case (address)
        8'h04: shadow.pair_id        <= write_data[1:0];
        8'h05: shadow.band_first     <= write_data[10:0];
        8'h06: shadow.band_last      <= write_data[10:0];
        8'h07: shadow.beats_per_row  <= write_data[7:0];
        8'h08: shadow.conf_min       <= write_data[7:0];
        8'h09: shadow.disp_min       <= write_data[15:0];
        8'h0A: shadow.disp_max       <= write_data[15:0];
        8'h0B: shadow.focal_baseline <= write_data[15:0];
        8'h0C: shadow.baseline_mm    <= write_data[15:0];
        8'h0D: shadow.horizon_row    <= write_data[10:0];
        8'h0E: shadow.cam_height_mm  <= write_data[15:0];
        8'h0F: shadow.gate_mm        <= write_data[15:0];
        8'h10: shadow.tukey_c        <= write_data[15:0];
        8'h11: shadow.tukey_inv      <= write_data[23:0];
        8'h12: shadow.meas_prec      <= write_data;
        8'h13: shadow.pivot_floor    <= write_data;
        8'h14: shadow.conv_thresh    <= write_data;
        8'h15: shadow.proc_var       <= write_data;
        8'h16: shadow.init_mean      <= write_data;
        8'h17: shadow.init_var       <= write_data;
        8'h20: ego_shadow            <= write_data[15:0];
        default: ;
      endcase
    end
  end

  // register read
  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    case (address)
      8'h00: read_word = ID_VALUE;
      8'h01: read_word[5:0] = status;
      8'h04: read_word[1:0] = shadow.pair_id;
      8'h05: read_word[10:0] = shadow.band_first;
      8'h06: read_word[10:0] = shadow.band_last;
      8'h07: read_word[7:0] = shadow.beats_per_row;
      8'h08: read_word[7:0] = shadow.conf_min;
      8'h09: read_word[15:0] = shadow.disp_min;
      8'h0A: read_word[15:0] = shadow.disp_max;
      8'h0B: read_word[15:0] = shadow.focal_baseline;
      8'h0C: read_word[15:0] = shadow.baseline_mm;
      8'h0D: read_word[10:0] = shadow.horizon_row;
      8'h0E: read_word[15:0] = shadow.cam_height_mm;
      8'h0F: read_word[15:0] = shadow.gate_mm;
      8'h10: read_word[15:0] = shadow.tukey_c;
      8'h11: read_word[23:0] = shadow.tukey_inv;
      8'h12: read_word = shadow.meas_prec;
      8'h13: read_word = shadow.pivot_floor;
      8'h14: read_word = shadow.conv_thresh;
      8'h15: read_word = shadow.proc_var;
      8'h16: read_word = shadow.init_mean;
      8'h17: read_word = shadow.init_var;
      8'h20: read_word[15:0] = ego_shadow;
      default: ;
    endcase
  end

  logic [7:0] read_byte;

  always_comb begin
    case (position)
      3'd3: read_byte = read_word[7:0];
      3'd4: read_byte = read_word[15:8];
      3'd5: read_byte = read_word[23:16];
      default: read_byte = read_word[31:24];
    endcase
  end

  // committed sets, no reset
  always_ff @(posedge ring_clk) begin
    if (execute && cfg_commit_taken) begin
      committed_cfg <= shadow;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (execute && ego_commit_taken) begin
      committed_ego <= ego_shadow;
    end
  end

  // handshakes to the clk domain
  logic reload_start;

  // a reload waits while a taken commit is under way, to avoid raising the
  // request before that commit copies the shadows.
  assign reload_start = reload_sync & committed_valid & ~cfg_pending & ~cfg_commit_taken;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      cfg_req <= 1'b0;
    end else if (execute && cfg_commit_taken) begin
      cfg_req <= 1'b1;
    end else if (reload_start) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      committed_valid <= 1'b0;
    end else if (execute && cfg_commit_taken) begin
      committed_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      ego_req <= 1'b0;
    end else if (execute && ego_commit_taken) begin
      ego_req <= 1'b1;
    end else if (ego_ack_sync) begin
      ego_req <= 1'b0;
    end
  end

  // forwarded byte
  logic [7:0] hop_next;
  logic [7:0] response;
  logic [7:0] data_next;
  logic       read_slot;

  assign hop_next  = (ring_in_data == 8'hFF) ? 8'hFF : ring_in_data - 8'd1;
  assign response  = {1'b1, response_refused | ring_in_data[6], ring_in_data[5:0]};
  assign read_slot = addressed & cmd_read & (position >= 3'd3) & (position <= 3'd6);

  always_comb begin
    data_next = ring_in_data;
    if (position == 3'd0) begin
      data_next = hop_next;
    end else if (position == 3'd1 && addressed) begin
      data_next = response;
    end else if (read_slot) begin
      data_next = read_byte;
    end
  end

  // output row
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_last  <= 1'b0;
    end else begin
      ring_out_valid <= byte_taken;
      ring_out_last  <= byte_taken & ring_in_last;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= data_next;
  end

endmodule
