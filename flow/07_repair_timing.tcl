source flow/libraries.tcl
source flow/timing.tcl

read_db $flow_dir/06_clock_tree.odb
set ::clock_tree_built 1
read_corner_constraints
bar_cells

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
report_slack "after the tree"

repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0.1
report_slack "after setup"

# the margin is for the typical corner, which no scene here times: at 0.1 ns a
# port path missed hold there by 10 ps
repair_timing -hold -hold_margin 0.15
report_slack "after hold"

detailed_placement
check_placement
estimate_parasitics -placement
report_slack "placed"
report_design_area

write_db $flow_dir/07_repair_timing.odb
