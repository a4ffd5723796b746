# The timing views are written from the functional constraints with every
# input undriven. A timing model counts the delay of a port's driving cell
# into each arc from that port (about 25 ps on the clocks), and the SoC
# drives the pins itself, so set_driving_cell is passed over while the
# functional file is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source constraints/norfork_rpt_func.sdc
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
