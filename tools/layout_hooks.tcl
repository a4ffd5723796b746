# options of the layout tool beyond OpenROAD's, sourced at the end of the
# flow's settings
set cts_tool_options [list -max_skew $cts_max_skew]
set eco_setup_options {-few_cells}
