source flow/libraries.tcl
source flow/timing.tcl
source flow/clock.tcl
source flow/eco/procs.tcl
source flow/clock_eco/branches.tcl
source scripts/clock_sinks.tcl

read_db $::env(START_ODB)
set ::clock_tree_built 1
read_corner_constraints
bar_cells
set db [ord::get_db]
set block [ord::get_db_block]
read_extracted $::env(START_SPEF)

# the cells as they stand, for the stage's report and the frozen comparison
set handle [open $::env(FLOW_DIR)/eco_1_start.cells w]
foreach inst [$block getInsts] {
  puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $handle

# branches on the routed wires
set domain [clock_sinks]
set sinks [sink_branches $domain]
set before [branch_table $sinks func_slow]
print_branches "branches before the edit, func slow" $before

# twins of the update gate's registers, where the layout has them, against
# the latest register of their gate's own leaves
set late {}
set latest [dict create]
dict for {name entry} $sinks {
  lassign $entry clock branch twin leaf pin
  set gate [regsub {_copy[0-9]+$} $branch ""]
  set value [arrival $pin func_slow]
  if {$twin eq ""} {
    if {![dict exists $latest $gate] || $value > [dict get $latest $gate]} {
      dict set latest $gate $value
    }
  } elseif {![dict exists $late $twin] || $value > [lindex [dict get $late $twin] 1]} {
    dict set late $twin [list $gate $value]
  }
}

proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 0
    }
  }
}

proc resize {inst master} {
  release $inst
  if {[$inst isFixed]} {
    $inst setPlacementStatus PLACED
    lappend ::refix $inst
  }
  $inst swapMaster [$::db findMaster $master]
  puts "resized [$inst getName] to $master"
}

set refix {}
set new_cells {}
set cells_before [cell_table]
routing_layers
global_route -start_incremental

# clk_core: the root buffer is common to every branch, and it drove all line
# buffers, so its slow edge reached each of them. Two roots share the lines.
set root [find_inst {^clock_root$}]
release $root
set lines [lsort -command {apply {{a b} {
  string compare [[$a getInst] getName] [[$b getInst] getName]}}} [loads [[$root findITerm X] getNet]]]
foreach iterm $lines {
  release [$iterm getInst]
}
lassign [$root getLocation] root_x root_y
set second [clock_cell sky130_fd_sc_hd__clkbuf_16 clock_eco_root_1 [um $root_x] [expr {[um $root_y] + 2.72}]]
[$second findITerm A] connect [[$root findITerm A] getNet]
set moving {}
foreach iterm $lines index [lsearch -all $lines *] {
  if {$index % 2} {
    lappend moving $iterm
  }
}
drive $second $moving
lappend new_cells $second
puts "clock_root: [llength $lines] line buffers, [llength $moving] moved to [$second getName]"

# shift: the obs and ring trees take clk_scan through two delay stages sized
# for the old clk_core insertion, so with the earlier clk_core their registers
# would end 0.6 ns after its first ones at the slow corner. The second stage
# takes the shorter delay cell of the same drive; the weaker one (clock ECO
# run 8) was slower than the old cell on that stage's long wire.
set stage [find_inst {^u_scan_delay[./]g_stage\[1\][./]u_stage$}]
resize $stage sky130_fd_sc_hd__clkdlybuf4s25_2

# the ring tree's scan path is shorter than the obs tree's, and the ring's
# registers ended 0.21 to 0.25 ns before the obs registers in shift, so one
# buffer ahead of the ring mux's scan input brings them together
set ring_mux [find_inst {^u_ring_clock_mux[./]u_cell$}]
set ring_scan [$ring_mux findITerm A1]
release $ring_mux
lassign [center $ring_scan] x y
set ring_pad [clock_cell sky130_fd_sc_hd__clkbuf_4 clock_eco_ring_scan $x $y]
[$ring_pad findITerm A] connect [$ring_scan getNet]
drive $ring_pad [list $ring_scan]
lappend new_cells $ring_pad

# twins are reported against their gate's own registers and left as they
# are: a second trunk buffer (clock ECO runs 2 and 3), the next leaf size
# (run 4) and the leaves hung on the gate itself (run 6) each made them later,
# because the long net below the gate or trunk sets their delay
dict for {twin entry} $late {
  lassign $entry gate value
  if {[dict exists $latest $gate] && $value > [dict get $latest $gate] + 0.02} {
    puts [format "twin %s under %s: %.3f ns against %.3f ns" $twin $gate $value [dict get $latest $gate]]
  }
}
puts "twins: [dict size $late] twin leaves"

# only the new and resized cells move in legalization
set moving [legalize_changed $cells_before]
foreach inst $refix {
  $inst setPlacementStatus FIRM
}
foreach inst $new_cells {
  set_dont_touch [$inst getName]
  set_dont_touch [[[$inst findITerm A] getNet] getName]
}
foreach inst $refix {
  set_dont_touch [$inst getName]
}

# start cells that legalization moved, for the frozen comparison
set handle [open $::env(FLOW_DIR)/clock_eco_moved.txt w]
dict for {name entry} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lrange $entry 1 2] ne [$inst getLocation]} {
    puts $handle $name
  }
}
close $handle

set nets [changed_nets $cells_before {}]
foreach net_name [list [[[$root findITerm X] getNet] getName]] {
  dict set nets $net_name [$block findNet $net_name]
}
destroy_wires $nets
puts "edit: $moving cells new or resized, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/eco_2_congestion.rpt

set handle [open $::env(FLOW_DIR)/eco_2_repair.nets w]
puts $handle [join [dict keys $nets] \n]
close $handle
write_db $::env(FLOW_DIR)/eco_2_repair.odb
