# utilization of the core: cells, taps and macros over the core, and the standard
# cells over the core that the macros leave free
# env: CHECK_ODB
set limit_pct 56.0

if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL  no database $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area <= 0 || $cell_area <= 0 || $macro_area <= 0} {
  puts "FAIL  core, cells or macros missing in $::env(CHECK_ODB)"
  exit 1
}

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set free [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]
puts [format "cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $tap_area $macro_area $core_area]
puts [format "standard cells and taps over the core that the macros leave: %.2f%%" $free]
puts [format "%s  utilization %.2f%% (max %.1f%%)" [expr {$utilization <= $limit_pct ? "PASS" : "FAIL"}] $utilization $limit_pct]
if {$utilization > $limit_pct} {
  exit 1
}
