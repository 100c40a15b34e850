source flow/libraries.tcl
source flow/clock.tcl

read_db $flow_dir/04_detail_place.odb
read_corner_constraints
bar_cells
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

proc is_gate {iterm} {
  return [string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]
}

# macro rows and the band between them
set north_bottom [um [$core yMax]]
set south_top [um [$core yMin]]
set middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[um [$box yMin]] > $middle} {
      set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
    } else {
      set south_top [expr {max($south_top, [um [$box yMax]])}]
    }
  }
}
set middle [expr {($south_top + $north_bottom) / 2}]
set macro_x0 [tcl::mathfunc::min {*}[lmap inst $macros {um [[$inst getBBox] xMin]}]]
set macro_x1 [tcl::mathfunc::max {*}[lmap inst $macros {um [[$inst getBBox] xMax]}]]
puts [format "band between the macro rows: y %.1f to %.1f, middle %.1f" $south_top $north_bottom $middle]

# clk_core sinks: clock gates lead their own clusters, the rest go to the taps
set core_mux [find_inst {^u_core_clock_mux[./]u_cell$}]
set core_root [[$core_mux findITerm X] getNet]
set gates {}
set free {}
foreach iterm [loads $core_root] {
  if {[is_gate $iterm]} {
    lappend gates [$iterm getInst]
  } else {
    lappend free $iterm
  }
}
puts "clk_core root [$core_root getName]: [llength $gates] clock gates, [llength $free] other sinks"

# taps: the west-edge registers, three columns (west macro group, the channel
# between the groups, east group) along the north channel, the middle of the band
# and the south channel
set channel_x0 [um [[[find_inst {^u_gradient[./]u_macro$}] getBBox] xMax]]
set channel_x1 [um [[[find_inst {^u_capture_b0[./]u_macro$}] getBBox] xMin]]
set west_group [expr {($macro_x0 + $channel_x0) / 2}]
set channel [expr {($channel_x0 + $channel_x1) / 2}]
set east_group [expr {($channel_x1 + $macro_x1) / 2}]
set seeds [list [list [expr {([um [$core xMin]] + $macro_x0) / 2}] $middle]]
foreach x [list $west_group $channel $east_group] {
  foreach y [list [expr {$north_bottom - 60}] $middle [expr {$south_top + 60}]] {
    lappend seeds [list $x $y]
  }
}

proc nearest {point places} {
  lassign $point x y
  set best 0
  set best_distance ""
  set index 0
  foreach place $places {
    lassign $place px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# sinks to the nearest seed, each tap then to the middle of its sinks
set groups [dict create]
foreach iterm $free {
  dict lappend groups [nearest [center $iterm] $seeds] $iterm
}
set taps {}
set index 0
dict for {seed iterms} $groups {
  lassign [centroid $iterms] x y
  set tap [clock_cell sky130_fd_sc_hd__clkbuf_16 clock_tap_$index $x $y]
  drive $tap $iterms
  lappend taps $tap
  puts [format "tap %-14s %8.1f %8.1f  %4d sinks" [$tap getName] $x $y [llength $iterms]]
  incr index
}

# sinks split into k groups by location
proc split_sinks {iterms k} {
  set points [lsort -real -index 0 [lmap iterm $iterms {concat [center $iterm] [list $iterm]}]]
  set means {}
  for {set i 0} {$i < $k} {incr i} {
    lappend means [lrange [lindex $points [expr {int(($i + 0.5) * [llength $points] / $k)}]] 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $k {}]
    foreach point $points {
      set i [nearest [lrange $point 0 1] $means]
      lset groups $i [concat [lindex $groups $i] [list [lindex $point 2]]]
    }
    set means [lmap group $groups {expr {[llength $group] ? [centroid $group] : [list 0 0]}}]
  }
  return [lmap group $groups {if {[llength $group] == 0} continue; set group}]
}

proc extent {iterms} {
  set xs [lmap iterm $iterms {lindex [center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [center $iterm] 1}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# a clock gate whose registers spread over more than a tap can span is copied, one
# copy for each part; the parts grow in number until none spans more, because
# one wide part gets a deeper tree and sets the latency that all others are
# padded to; then every gate moves to the middle of its registers
set span 500.0
foreach gate $gates {
  set gated [loads [[$gate findITerm GCLK] getNet]]
  set extent [extent $gated]
  set parts [expr {int(ceil($extent / $span))}]
  if {$parts < 2} {
    continue
  }
  set groups [split_sinks $gated $parts]
  while {$parts < 8 && [tcl::mathfunc::max {*}[lmap group $groups {extent $group}]] > $span} {
    incr parts
    set groups [split_sinks $gated $parts]
  }
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gate getName]_copy${copy}_clock"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    drive $clone $group GCLK
    $clone setPlacementStatus PLACED
    lappend gates $clone
  }
  puts "[$gate getName]: [llength $gated] registers over [format %.0f $extent] um, [llength $groups] gates"
}
foreach gate $gates {
  set gated [loads [[$gate findITerm GCLK] getNet]]
  lassign [centroid $gated] x y
  $gate setPlacementStatus PLACED
  $gate setLocation [dbu $x] [dbu $y]
  puts [format "gate %-40s %8.1f %8.1f  %4d sinks" [$gate getName] $x $y [llength $gated]]
}

# the trunk: a root buffer beside the mux and strong line buffers behind it, each
# driving one long line east along the band to a few taps and gates that stand
# close together, so that no trunk stage carries more than one line
set drivers [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [concat $taps $gates]]
set lines {}
foreach inst $drivers {
  lassign [$inst getLocation] x y
  set joined 0
  for {set i 0} {$i < [llength $lines] && !$joined} {incr i} {
    set line [lindex $lines $i]
    lassign [[lindex $line 0] getLocation] lx ly
    if {[llength $line] < 2 && abs($x - $lx) + abs($y - $ly) < [dbu 250]} {
      lset lines $i [concat $line [list $inst]]
      set joined 1
    }
  }
  if {!$joined} {
    lappend lines [list $inst]
  }
}
lassign [center [$core_mux findITerm X]] mux_x mux_y
set root [clock_cell sky130_fd_sc_hd__clkbuf_16 clock_root [expr {$mux_x + 10}] $mux_y]
[$root findITerm A] connect $core_root
set trunk [list $root]
set index 0
foreach line $lines {
  set node [clock_cell sky130_fd_sc_hd__clkbuf_16 clock_line_$index [expr {$mux_x + 20}] $mux_y]
  [$node findITerm A] connect [[$root findITerm X] getNet]
  drive $node [lmap inst $line {$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]}]
  lappend trunk $node
  puts "line $index: [lmap inst $line {$inst getName}]"
  incr index
}

# repeaters every step along an l-shaped path, vertical first; the last drives sinks
proc repeaters {name net from to sinks {step 350.0}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / $step)) - 1)}]
  set cells {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / ($count + 1)}]
    if {$along <= abs($y1 - $y0)} {
      set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
    } else {
      set rest [expr {$along - abs($y1 - $y0)}]
      set point [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
    }
    set cell [clock_cell sky130_fd_sc_hd__clkbuf_8 ${name}_$i {*}$point]
    [$cell findITerm A] connect $net
    set net [[$cell findITerm X] getNet]
    lappend cells $cell
  }
  drive [lindex $cells end] $sinks
  return $cells
}

# clk_obs and clk_ring: the tree builder starts at the mux
set obs_mux [find_inst {^u_obs_clock_mux[./]u_cell$}]
set ring_mux [find_inst {^u_ring_clock_mux[./]u_cell$}]

# the ring registers stand south of the channel: their mux joins them
lassign [centroid [loads [[$ring_mux findITerm X] getNet]]] x y
$ring_mux setPlacementStatus PLACED
$ring_mux setLocation [dbu $x] [dbu $y]

# clk_scan: the delay chain moves into the channel between the groups, halfway
# between the obs and ring muxes, so that its ways to both match
set scan_net [[$block findBTerm clk_scan] getNet]
lassign [center [lindex [[$block findBTerm clk_scan] getBPins] 0]] scan_x scan_y
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^u_scan_delay[./]g_stage\[([0-9]+)\][./]u_stage$} [string map {\\ ""} [$inst getName]] -> index]} {
    lappend stages [list $index $inst]
  }
}
set stages [lmap item [lsort -integer -index 0 $stages] {lindex $item 1}]
puts "clk_scan delay: [llength $stages] stages"
set halfway [expr {([lindex [$obs_mux getLocation] 1] + [lindex [$ring_mux getLocation] 1]) / 2000.0}]
set index 0
foreach stage $stages {
  $stage setPlacementStatus PLACED
  $stage setLocation [dbu [expr {$channel + 6 * $index}]] [dbu $halfway]
  incr index
}
set delayed [[$obs_mux findITerm A1] getNet]
if {[[$ring_mux findITerm A1] getNet] ne $delayed} {
  error "the obs and ring muxes take different scan clocks"
}
set core_scan [$core_mux findITerm A1]
if {[$core_scan getNet] ne $scan_net} {
  error "the clk_core mux does not take clk_scan directly"
}
set scan_cells [repeaters clock_scan_core $scan_net [list $scan_x $scan_y] [center $core_scan] [list $core_scan]]
if {[llength $stages]} {
  set first [[lindex $stages 0] findITerm A]
  lappend scan_cells {*}[repeaters clock_scan_delay $scan_net [list $scan_x $scan_y] [list $channel $halfway] [list $first]]
}
foreach clock {obs ring} mux [list $obs_mux $ring_mux] {
  set pin [$mux findITerm A1]
  lappend scan_cells {*}[repeaters clock_scan_$clock $delayed [list $channel $halfway] [center $pin] [list $pin]]
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect

# the tree builder below the taps and gates only; 0.2 ns at the slow corner keeps
# most register clock pins under 150 ps at the typical one, and the dense obs
# registers need 0.15
set tree_nets {}
foreach inst $taps {
  lappend tree_nets [[[$inst findITerm X] getNet] getName]
}
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_slew 0.2
clock_tree_synthesis -clk_nets [lmap mux [list $obs_mux $ring_mux] {[[$mux findITerm X] getNet] getName}] \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_slew 0.15
detailed_placement
check_placement

set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

# early taps and gates wait behind pad buffers until every branch ends within
# reach of the latest one at the slow corner; then the macro clock pins, which
# no tap below them could delay
set pad_delay 0.25
proc pad_early {branches target} {
  set added 0
  foreach branch $branches {
    lassign $branch iterm value
    set count [expr {int(($target - $value) / $::pad_delay)}]
    if {$count > 0} {
      pad_before $iterm $count
      incr added $count
    }
  }
  return $added
}

foreach kind {drivers macros} {
  for {set round 0} {$round < 3} {incr round} {
    set drivers [driver_latencies [concat $taps $gates]]
    set macros [macro_latencies]
    set values [lmap branch [concat $drivers $macros] {lindex $branch 1}]
    set target [tcl::mathfunc::max {*}$values]
    if {$round == 0 && $kind eq "drivers"} {
      foreach branch [concat $drivers $macros] {
        puts [format "branch %-48s %.3f ns" [pin_name [lindex $branch 0]] [lindex $branch 1]]
      }
    }
    set added [pad_early [set $kind] $target]
    puts [format "%s round %d: latest branch %.3f ns, earliest %.3f ns, %d pads added" $kind $round $target \
      [tcl::mathfunc::min {*}$values] $added]
    if {$added == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# shift mode: the clk_scan path to the earlier side, the clk_core mux or the obs
# and ring muxes, gets pad buffers until the trees' mean arrivals at the slow
# corner meet; the delay chain of the RTL does the bulk of it
set core_sinks {}
foreach driver [concat $taps $gates] {
  lappend core_sinks {*}[leaves $driver [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
}
set delayed_sinks [concat [leaves $obs_mux X] [leaves $ring_mux X]]
for {set round 0} {$round < 3} {incr round} {
  set gap [expr {[mean_arrival $delayed_sinks shift_slow] - [mean_arrival $core_sinks shift_slow]}]
  set count [expr {int(abs($gap) / $pad_delay)}]
  puts [format "shift round %d: obs and ring trees %.3f ns behind clk_core, %d pads added" $round $gap $count]
  if {$count == 0} {
    break
  }
  if {$gap > 0} {
    pad_before $core_scan $count
  } elseif {[llength $stages]} {
    pad_before [[lindex $stages 0] findITerm A] $count
  } else {
    pad_before [$obs_mux findITerm A1] $count
    pad_before [$ring_mux findITerm A1] $count
  }
  detailed_placement
  estimate_parasitics -placement
}

# the hand-placed cells and the nets between them stay as they are
foreach inst [concat $trunk $taps $scan_cells $pad_cells] {
  set_dont_touch [$inst getName]
}
foreach inst [concat $trunk $scan_cells $pad_cells] {
  set_dont_touch [[[$inst findITerm A] getNet] getName]
}

report_clock_latency -scenes func_slow

write_db $flow_dir/06_clock_tree.odb
