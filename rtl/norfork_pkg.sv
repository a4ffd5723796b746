package norfork_pkg;

  localparam int SEGMENTS = 16;
  localparam int COEFS = 19;

  typedef struct packed {
    logic [1:0]  pair_id;
    logic [10:0] band_first;
    logic [10:0] band_last;
    logic [7:0]  beats_per_row;
    logic [7:0]  conf_min;
    logic [15:0] disp_min;
    logic [15:0] disp_max;
    logic [15:0] focal_baseline;
    logic [15:0] baseline_mm;
    logic [10:0] horizon_row;
    logic [15:0] cam_height_mm;
    logic [15:0] gate_mm;
    logic [15:0] tukey_c;
    logic [23:0] tukey_inv;
    logic [31:0] meas_prec;
    logic [31:0] pivot_floor;
    logic [31:0] conv_thresh;
    logic [31:0] proc_var;
    logic [31:0] init_mean;
    logic [31:0] init_var;
  } cfg_t;

endpackage
