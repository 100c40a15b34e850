source flow/libraries.tcl
source flow/timing.tcl

read_db $flow_dir/07_repair_timing.odb
set ::clock_tree_built 1
read_corner_constraints
bar_cells

# lower layers are cut back hardest, as the pins crowd them
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
global_route -congestion_report_file $flow_dir/08_congestion.rpt -verbose

# the margin covers the wire that detailed routing adds to each net
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas

estimate_parasitics -global_routing
report_slack "global route"

write_db $flow_dir/08_global_route.odb
