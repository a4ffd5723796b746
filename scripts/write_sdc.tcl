source flow/settings.tcl

read_db $::env(SDC_DB)
define_corners ss tt ff
foreach corner {SS TT FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner [string tolower $corner] $lib
  }
}

# The parasitics decide which register the port budgets count from. A
# read-back of a written SDC names its reference pins itself and needs none.
if {[info exists ::env(SDC_SPEF)]} {
  if {![file exists $::env(SDC_SPEF)]} {
    error "write_sdc: no parasitics at $::env(SDC_SPEF)"
  }
  read_spef $::env(SDC_SPEF)
}

# Read as sign-off reads it, behind the tree. With all three corners loaded,
# each port budget takes the one register nearest the mean clock arrival at
# every corner as its reference pin.
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
write_sdc $::env(SDC_OUT)
