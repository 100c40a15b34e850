# the cells that hold repair inserted (named holdN) against 8% of the standard-cell area
# env: CHECK_ODB
set limit_pct 8.0

if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL  no database $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# standard cells without fill, decap and taps
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr kinds [$master getName]
  }
}
if {$cell_area <= 0} {
  puts "FAIL  no standard cells in $::env(CHECK_ODB)"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
dict for {kind count} $kinds {
  puts [format "%6d  %s" $count $kind]
}
puts [format "%s  hold buffers %d, %.0f um2 of %.0f um2 of standard cells, %.2f%% (max %.1f%%)" \
  [expr {$share <= $limit_pct ? "PASS" : "FAIL"}] $hold_count $hold_area $cell_area $share $limit_pct]
if {$share > $limit_pct} {
  exit 1
}
