source flow/libraries.tcl
source flow/timing.tcl

set_thread_count 8
read_db $flow_dir/08_global_route.odb
set ::clock_tree_built 1
read_corner_constraints
bar_cells

detailed_route -output_drc $flow_dir/09_detail_route_drc.rpt -verbose 1
check_antennas

write_db $flow_dir/09_detail_route.odb

extracted_scenes $flow_dir/09_detail_route
report_slack "detailed route"
