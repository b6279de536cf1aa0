# tree builder bounds, from the clock tree settings
# the bound on register pins also holds the slew behind the leaf gates, which the builder's aim alone left at 73 ps
set tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew -max_sink_slew $clock_max_slew]

# ECO setup repair changes the cells of failing paths alone
set eco_setup_options {-few_cells}
