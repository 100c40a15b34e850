source flow/libraries.tcl
source flow/timing.tcl
source flow/eco/procs.tcl

read_db $::env(FLOW_DIR)/eco_1_edit.odb
set ::clock_tree_built 1
read_corner_constraints
bar_cells
set block [ord::get_db_block]

# the router follows the nets of the edit once their pins are touched again
remove_fillers
routing_layers
global_route -start_incremental
set touched [read_lines $::env(FLOW_DIR)/eco_1_edit.nets]
foreach name $touched {
  set net [$block findNet $name]
  set iterms [$net getITerms]
  if {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    set net_held [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $inst_held
    $net setDoNotTouch $net_held
  }
}

set before [cell_table]
set held [hold_start_cells]
estimate_parasitics -placement
report_slack "after the edit"

# as the release flow repairs before routing
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_design -slew_margin 10
without_constants {repair_design -slew_margin 15}
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.02
report_slack "after repair"

set moving [legalize_changed $before]
release_cells $held
rename_repairs $before
set nets [changed_nets $before $touched]
destroy_wires $nets
puts "repair: $moving cells new or resized, [dict size $nets] nets to route again"

global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/eco_2_congestion.rpt

# the router's diodes may take the name of a cell that the edit removed
rename_repairs $before

set handle [open $::env(FLOW_DIR)/eco_2_repair.nets w]
puts $handle [join [dict keys $nets] \n]
close $handle

write_db $::env(FLOW_DIR)/eco_2_repair.odb
