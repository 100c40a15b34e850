source flow/libraries.tcl

# trial trees for the insertion estimate only: the designed trunk comes later
read_db $flow_dir/04_detail_place.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
bar_cells

clock_tree_synthesis -max_skew 0.6 -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_core insertion at the slow corner by sink class, against the 3.5 ns cap
set limit 3.5
set classes [dict create registers {} macros {}]
set far [dict create registers 0 macros 0]
set mux_cell [get_cells u_core_clock_mux*]
if {[llength $mux_cell] != 1} {
  error "no single clk_core root mux"
}
set mux [get_pins -of_objects $mux_cell -filter "direction == output"]
lassign [[sta::sta_to_db_inst $mux_cell] getLocation] mux_x mux_y
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne "clk_core"} {
    continue
  }
  set inst [get_property $pin instance]
  set class [expr {[string match sky130_sram_* [get_property $inst ref_name]] ? "macros" : "registers"}]
  dict lappend classes $class [get_property $pin arrival_max_rise]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set distance [um [expr {abs([$box xCenter] - $mux_x) + abs([$box yCenter] - $mux_y)}]]
  if {$distance > [dict get $far $class]} {
    dict set far $class $distance
  }
}

# the designed tree: the mux as built here, a clkbuf_16 trunk at 0.5 ns/mm to the
# farthest sink, and 1.3 ns below its tap
set mux_arrival [get_property $mux arrival_max_rise]
set report [open $flow_dir/05_clock_estimate.rpt w]
dict for {class arrivals} $classes {
  if {[llength $arrivals] == 0} {
    error "no clk_core $class found"
  }
  set longest [tcl::mathfunc::max {*}$arrivals]
  set trunk [expr {$mux_arrival + 0.5 * [dict get $far $class] / 1000 + 1.3}]
  foreach line [list \
    [format "clk_core %-9s %5d sinks  trial tree insertion %.2f to %.2f ns  cap %.1f ns  %s" $class [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $longest $limit [expr {$longest <= $limit ? "within" : "over"}]] \
    [format "clk_core %-9s farthest sink %.0f um from the mux, designed trunk estimate %.2f ns  %s" $class \
      [dict get $far $class] $trunk [expr {$trunk <= $limit ? "within" : "over"}]]] {
    puts $line
    puts $report $line
  }
}
close $report
report_clock_latency
