source flow/libraries.tcl
source flow/timing.tcl
source flow/eco/procs.tcl

set_thread_count 8
read_db $::env(FLOW_DIR)/eco_2_repair.odb
set ::clock_tree_built 1
read_corner_constraints
bar_cells
set block [ord::get_db_block]
routing_layers

# rerouted long nets can break the antenna rule again, and each round of diodes
# needs another detailed route
proc route {} {
  detailed_route -output_drc $::env(FLOW_DIR)/eco_3_route_drc.rpt -verbose 1
  set round 0
  while {[check_antennas] > 0 && $round < 3} {
    incr round
    if {[repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30]} {
      detailed_route -output_drc $::env(FLOW_DIR)/eco_3_route_drc.rpt -verbose 1
    }
  }
  puts "antenna rounds after detailed route: $round"
}

set start [cell_table]
set rerouted [dict create]
foreach name [read_lines $::env(FLOW_DIR)/eco_2_repair.nets] {
  dict set rerouted $name 1
}
route

# on the routed wires, as release 1.0's last stage: a round of repair where
# a limit fails or slack falls below its floor, then the changed nets are
# routed again. Setup keeps 0.15 ns in hand, since the routed slack came out
# 0.7 ns below the placement estimate (ECO runs 6 to 11) and run 11 ended at
# +0.04 ns on the capture clock gate's enable.
set setup_floor 0.15
for {set round 1} {$round <= 3} {incr round} {
  extracted_scenes $::env(FLOW_DIR)/eco_3_route
  set setup [worst setup]
  set hold [worst hold]
  set limits [all_limit_violations]
  puts [format "routed, round %d: setup %.3f ns, hold %.3f ns, %d limit violations" $round $setup $hold $limits]
  if {($setup >= $setup_floor && $hold >= 0 && $limits == 0) || $round == 3} {
    break
  }
  global_route -start_incremental
  set before [cell_table]
  set held [hold_start_cells]
  repair_design -slew_margin 5
  without_constants {repair_design -slew_margin 15}
  repair_timing -setup -setup_margin [expr {$setup_floor + 0.05}]
  # paths that still hold need no buffer: the margin before routing was for them
  repair_timing -hold -hold_margin 0.0
  set moving [legalize_changed $before]
  release_cells $held
  rename_repairs $before
  set nets [changed_nets $before {}]
  destroy_wires $nets
  foreach name [dict keys $nets] {
    dict set rerouted $name 1
  }
  puts "routed repair: $moving cells new or resized, [dict size $nets] nets to route again"
  global_route -end_incremental
  route
}

rename_repairs $start

set handle [open $::env(FLOW_DIR)/eco_3_route.nets w]
puts $handle [join [dict keys $rerouted] \n]
close $handle
set antennas [check_antennas -report_file $::env(FLOW_DIR)/eco_3_antennas.rpt]
puts "nets over the antenna ratio: $antennas"

write_db $::env(FLOW_DIR)/eco_3_route.odb
