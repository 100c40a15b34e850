source flow/libraries.tcl
source flow/timing.tcl
source flow/eco/procs.tcl

set_thread_count 8
read_typical_libraries
read_db $::env(FLOW_DIR)/eco_3_route.odb
set ::clock_tree_built 1
read_corner_constraints
bar_cells
set block [ord::get_db_block]
add_typical_scenes
extracted_scenes $::env(FLOW_DIR)/10_eco
report_slack "after the eco"

# cells against the start
set start [dict create]
foreach line [read_lines $::env(FLOW_DIR)/eco_1_start.cells] {
  dict set start [lindex $line 0] [lrange $line 1 end]
}
set added {}
set resized 0
set moved 0
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $inst
    continue
  }
  dict set kept $name 1
  lassign [dict get $start $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {[dict size $start] - [dict size $kept]}]
set hold_area 0.0
set hold_cells 0
set added_area 0.0
foreach inst $added {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set added_area [expr {$added_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}

set drc 0
set handle [open $::env(FLOW_DIR)/eco_3_route_drc.rpt]
foreach line [split [read $handle] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc
  }
}
close $handle
set antennas [check_antennas]
set rerouted [llength [read_lines $::env(FLOW_DIR)/eco_3_route.nets]]

set report [open $::env(FLOW_DIR)/eco.rpt w]
foreach {label value} [list \
  "cells added" [llength $added] \
  "  of them hold buffers" $hold_cells \
  "cells removed" $removed \
  "cells resized" $resized \
  "cells moved" $moved \
  "nets routed again" $rerouted \
  "router drc violations" $drc \
  "antenna violations" $antennas] {
  puts $report [format "%-28s %d" $label $value]
}
puts $report [format "%-28s %.1f um2" "area added" $added_area]
puts $report [format "%-28s %.1f um2" "hold buffer area added" $hold_area]
foreach scene [all_scenes] {
  puts $report [format "%-16s setup %7.3f ns  hold %7.3f ns" $scene [scene_slack $scene setup] [scene_slack $scene hold]]
}
puts $report "limit violations [all_limit_violations]"
close $report
puts [join [read_lines $::env(FLOW_DIR)/eco.rpt] \n]

# names for the frozen comparison: each new register under the widest pattern
# that no start cell matches (every index a wildcard, then all but the last),
# else its own name; then the removed cells
set start_names [lmap name [dict keys $start] {string map {\\ ""} $name}]
set clashes [dict create]
proc clashes {pattern} {
  if {![dict exists $::clashes $pattern]} {
    set literal [string map {[ \\[ ] \\]} $pattern]
    dict set ::clashes $pattern [expr {[lsearch -glob $::start_names $literal] >= 0}]
  }
  return [dict get $::clashes $pattern]
}

set except {}
foreach inst $added {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(eco_clock_[a-z]+)_[0-9]+$} $name -> kind] && "${kind}_*" ni $except} {
    lappend except ${kind}_*
  }
  if {[string match eco_* $name] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set stem [regsub {\$.*$} $name *]
  set last [string last \[ $stem]
  set wide [regsub -all {\*+} [regsub -all {\[[0-9]+\]} $stem *] *]
  set narrow [regsub -all {\*+} "[regsub -all {\[[0-9]+\]} [string range $stem 0 [expr {$last - 1}]] *][string range $stem $last end]" *]
  set chosen $name
  set patterns [expr {$last >= 0 ? [list $wide $narrow] : [list $wide]}]
  foreach pattern $patterns {
    if {![clashes $pattern]} {
      set chosen $pattern
      break
    }
  }
  if {$chosen ni $except} {
    lappend except $chosen
  }
}

# removed diodes are no change to the comparison
dict for {start_name entry} $start {
  if {![dict exists $kept $start_name] && ![string match *__diode_* [lindex $entry 0]]} {
    lappend except [string map {\\ ""} $start_name]
  }
}
set handle [open $::env(FLOW_DIR)/eco_frozen_except.txt w]
puts $handle [join $except \n]
close $handle

# the routed layout before fill, which the clock and pointer checks read as
# they read the release flow's last stage
write_db $::env(FLOW_DIR)/10_eco.odb

# fill and supplies, as the release flow finishes
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(FLOW_DIR)/final.v
