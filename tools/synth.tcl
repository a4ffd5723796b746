lassign $argv netlist threads lanes
set rtl_files [lrange $argv 3 end]

source flow/settings.tcl
set_thread_count $threads

# libraries and views
foreach lib $slow_libs {
  read_liberty $lib
}
set_dont_use $dont_use
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs {*}$macro_lefs
source $platform_dir/setRC.tcl

# Registers are paired by name with the RTL and kept with their polarity,
# because the sign-off RTL check and the scan chains follow register names.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -top norfork_rpt -G LANES=$lanes {*}$rtl_files
link_design norfork_rpt
read_sdc -read_dir /opt/signoff $sdc_func

# instantiated clock gates stay as written
set_dont_touch [get_cells -hierarchical *u_icg*]

# the stages beside the netlist guide the equivalence proof
synthesize -effort medium -stages [file dirname $netlist]/stages
write_verilog $netlist

report_design_area
report_cell_usage
report_checks -path_count 20 -format end
report_checks -path_count 5
report_wns
report_tns
