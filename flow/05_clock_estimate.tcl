source flow/libraries.tcl

# trial trees for the insertion estimate only: the designed trunk comes later
read_db $flow_dir/04_detail_place.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
bar_cells

clock_tree_synthesis -max_skew 0.6
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_core insertion at the slow corner by sink class, against the 3.5 ns cap
set limit 3.5
set classes [dict create registers {} macros {}]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne "clk_core"} {
    continue
  }
  set cell [get_property [get_property $pin instance] ref_name]
  set class [expr {[string match sky130_sram_* $cell] ? "macros" : "registers"}]
  dict lappend classes $class [get_property $pin arrival_max_rise]
}
set report [open $flow_dir/05_clock_estimate.rpt w]
dict for {class arrivals} $classes {
  if {[llength $arrivals] == 0} {
    error "no clk_core $class found"
  }
  set longest [tcl::mathfunc::max {*}$arrivals]
  set line [format "clk_core %-9s %5d sinks  insertion %.2f to %.2f ns  cap %.1f ns  %s" $class [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] $longest $limit [expr {$longest <= $limit ? "within" : "over"}]]
  puts $line
  puts $report $line
}
close $report
report_clock_latency
