source flow/libraries.tcl

read_db $::env(START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(PATCH)

# the cells as they stand, for the stage's report
set start_cells [dict create]
set handle [open $::env(FLOW_DIR)/eco_1_start.cells w]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $handle

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  return $inst
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# a reference of the patch: a new net, an output of the database, a port or a tie
set ties 0
set new_cells {}
proc reference_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      return [net_of $name]
    }
    old {
      set iterm [find_pin [find_cell $name] $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [net_of "eco_[regsub -all {[^A-Za-z0-9]+} $name _]_$pin"]
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $name"
      }
      return [$bterm getNet]
    }
    tie {
      set inst [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__conb_1] eco_tie_[incr ::ties]]
      lappend ::new_cells $inst
      set net [odb::dbNet_create $::block eco_tie_${::ties}_$name]
      [find_pin $inst $name] connect $net
      return $net
    }
  }
  error "unknown reference $reference"
}

# a clock pin waits for the nearest leaf of its tree, since the trunk nets are
# held as built
set clock_source [dict create]
proc connect_pins {inst pins} {
  foreach {pin reference} $pins {
    if {$pin eq "CLK"} {
      dict set ::clock_source [$inst getName] [reference_net $reference]
      continue
    }
    set iterm [find_pin $inst $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [reference_net $reference]
  }
}

set scan_en [[$block findBTerm scan_en] getNet]

# new registers as scan flip-flops; the scan input waits for the stitch
set registers {}
foreach item $patch_registers {
  lassign $item name master pins
  set twin [scan_twin $master]
  if {$twin eq ""} {
    error "no scan twin for $master of $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  connect_pins $inst $pins
  [find_pin $inst SCE] connect $scan_en
  lappend registers $inst
  lappend new_cells $inst
}

# new gates
foreach item $patch_gates {
  lassign $item name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master"
  }
  lappend new_cells $inst
}
foreach item $patch_gates {
  lassign $item name master pins
  connect_pins [find_cell $name] $pins
}

# changed endpoints move to their new cones; the tree stage split some clock
# gates into copies (NAME_copyN) that share the gate's enable, so a copy's pin
# moves with its gate's, and the copies stay alike
set cell_copies [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_copy[0-9]+$} [$inst getName] -> base]} {
    dict lappend cell_copies $base $inst
  }
}
set released {}
set edited {}
foreach item $patch_edits {
  lassign $item name pin reference
  set net [reference_net $reference]
  if {$name eq "port"} {
    set bterm [$block findBTerm $pin]
    lappend released [[$bterm getNet] getName]
    $bterm disconnect
    $bterm connect $net
  } else {
    set cells [list [find_cell $name]]
    if {[dict exists $cell_copies $name]} {
      lappend cells {*}[dict get $cell_copies $name]
    }
    foreach cell $cells {
      # the tree stage holds its hand-placed clock gates; a pin may still move
      set held [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      set iterm [find_pin $cell $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend released [[$iterm getNet] getName]
        $iterm disconnect
      }
      $iterm connect $net
      $cell setDoNotTouch $held
      lappend edited $cell
    }
  }
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the pin that drives a net, and its cell, or "" for none
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  set iterm [driver_pin $net]
  return [expr {$iterm eq "" ? "" : [$iterm getInst]}]
}

# the chain successor of a register: the scan input that its output reaches,
# through buffers and hold delay cells, or a scan output port
proc chain_successor {inst} {
  set net [[find_pin $inst Q] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list pin $iterm]
      }
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__(buf|dlygate|dlymetal|clkbuf)} [[$load getMaster] getName]]} {
        set next [[output_of $load] getNet]
      }
    }
    set net $next
  }
  error "no chain successor of [$inst getName]"
}

# removed registers leave their chain: the successor takes their scan input
set removed 0
foreach name $patch_removed {
  set inst [find_cell $name]
  lassign [chain_successor $inst] kind target
  set scan_net [[find_pin $inst SCD] getNet]
  $target disconnect
  $target connect $scan_net
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      lappend released [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}

# sweep: gates, buffers and diodes that drive nothing any more
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set swept 0
set sweep_masters [dict create]
set work $released
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || [live_loads $net] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver findITerm GATE] ne "NULL" ||
        ![regexp {^sky130_fd_sc_hd__} [$master getName]]} {
      continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [$iterm getNet]
      } else {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    if {[dict exists $::start_cells [$driver getName]]} {
      incr swept
      dict incr sweep_masters [$master getName]
    }
    odb::dbInst_destroy $driver
    lappend work {*}$inputs
    set net_list $outputs
  } else {
    set net_list [list $net]
  }
  foreach dead_net $net_list {
    foreach iterm [$dead_net getITerms] {
      set inst [$iterm getInst]
      if {[string match *__diode_* [[$inst getMaster] getName]]} {
        incr swept
        dict incr sweep_masters [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$dead_net getITerms]] == 0 && [llength [$dead_net getBTerms]] == 0} {
      odb::dbNet_destroy $dead_net
    }
  }
}
puts "edit: [llength $registers] registers and [expr {[llength $new_cells] - [llength $registers]}] gates added,\
  [llength $patch_edits] endpoints moved, $removed registers and $swept cells removed"
dict for {master count} $sweep_masters {
  puts [format "  swept %5d  %s" $count $master]
}

# first places: every new cell at the mean of the pins that it connects to,
# wide nets left out, new cells settling over a few rounds
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set core [$block getCoreArea]
set anchor_x 0.0
set anchor_y 0.0
set anchors 0
set fixed_points [dict create]
foreach inst $new_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ![dict exists $is_new [$cell getName]]} {
        lappend points [pin_point $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xCenter] [$box yCenter]]
    }
  }
  dict set fixed_points [$inst getName] $points
  foreach point $points {
    set anchor_x [expr {$anchor_x + [lindex $point 0]}]
    set anchor_y [expr {$anchor_y + [lindex $point 1]}]
    incr anchors
  }
}
set place [dict create]
foreach inst $new_cells {
  dict set place [$inst getName] [list [expr {$anchor_x / max($anchors, 1)}] [expr {$anchor_y / max($anchors, 1)}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set points [dict get $fixed_points [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [dict exists $is_new [$cell getName]]} {
          lappend points [dict get $place [$cell getName]]
        }
      }
    }
    if {[llength $points]} {
      set sx 0.0
      set sy 0.0
      foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      dict set place [$inst getName] [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the placer spreads the new cells from there, every other cell held; the lanes
# are dense, so legalization alone would push a lane's new cells far apart
set statuses [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}
global_placement -incremental -density 0.6 -skip_io
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}

# legalize with every other cell held
proc legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize

set moved 0.0
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
}
puts [format "placement: %d new cells, largest move from the first places %.1f um" [llength $new_cells] [um $moved]]

# copies of a net behind buffers and inverter pairs, of the same polarity; hold
# delay cells are not followed, to keep the new paths short
proc copies {net} {
  set found {}
  set front [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item current polarity
      if {$polarity == 0} {
        lappend found $current
      }
      foreach iterm [$current getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $load] || [dict exists $::is_new [$load getName]]} {
          continue
        }
        set out [output_of $load]
        if {$out eq "" || [$out getNet] eq "NULL" || [dict exists $seen [[$out getNet] getName]]} {
          continue
        }
        dict set seen [[$out getNet] getName] 1
        set flip [regexp {inv} [[$load getMaster] getName]]
        lappend next [list [$out getNet] [expr {$polarity ^ $flip}]]
      }
    }
    set front $next
  }
  return $found
}

proc distance_to {net point {pin_name ""}} {
  lassign $point x y
  set best ""
  foreach iterm [$net getITerms] {
    if {$pin_name ne "" && [[$iterm getMTerm] getName] ne $pin_name} {
      continue
    }
    if {[dict exists $::is_new [[$iterm getInst] getName]]} {
      continue
    }
    # clock gates have a CLK pin too: a leaf is a net of scan registers
    if {$pin_name eq "CLK" && [[$iterm getInst] findITerm SCD] eq "NULL"} {
      continue
    }
    lassign [pin_point $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# the nearest copy that carries loads of one pin kind, such as SCE
proc nearest_copy {net point {pin_name ""}} {
  set best $net
  set best_distance ""
  set candidates [copies $net]
  if {[llength [$net getBTerms]] && [llength $candidates] > 1} {
    set candidates [lrange $candidates 1 end]
  }
  foreach candidate $candidates {
    set distance [distance_to $candidate $point $pin_name]
    if {$distance ne "" && ($best_distance eq "" || $distance < $best_distance)} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc move_pin {iterm net} {
  if {[$iterm getNet] eq $net} {
    return 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  return 1
}

# the clock of a new register comes from its clock gate or any copy of it
proc clock_sources {net} {
  set driver [driver_pin $net]
  set nets [list $net]
  if {$driver ne ""} {
    set name [[$driver getInst] getName]
    foreach inst [$::block getInsts] {
      if {[string first "${name}_copy" [$inst getName]] == 0} {
        set copy [[$inst findITerm [[$driver getMTerm] getName]] getNet]
        if {$copy ne "NULL"} {
          lappend nets $copy
        }
      }
    }
  }
  return $nets
}

# a leaf's latency grows with its load and the tree is not built again, so a
# new register goes to the leaf of least cost, 8 um of distance for each sink
# that the leaf drives already
set leaf_added [dict create]
proc leaf_cost {leaf distance} {
  set sinks [llength [$leaf getITerms]]
  return [expr {$distance / 1000.0 + 8.0 * $sinks}]
}

set rehooked 0
foreach inst $new_cells {
  set box [$inst getBBox]
  set point [list [$box xCenter] [$box yCenter]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [dict exists $clock_source [$inst getName]]} {
      set net [dict get $clock_source [$inst getName]]
    }
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial] || [string match eco_* [$net getName]]} {
      continue
    }
    if {$pin eq "CLK"} {
      set leaves {}
      foreach source [clock_sources $net] {
        foreach leaf [copies $source] {
          set distance [distance_to $leaf $point CLK]
          if {$distance ne ""} {
            lappend leaves [list $distance $leaf]
          }
        }
      }
      set best ""
      set best_cost ""
      foreach item $leaves {
        lassign $item distance leaf
        set cost [leaf_cost $leaf $distance]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best $leaf
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        error "no clock leaf for [$inst getName]"
      }
      dict incr leaf_added [$best getName]
      incr rehooked [move_pin $iterm $best]
    } elseif {$pin eq "SCE"} {
      incr rehooked [move_pin $iterm [nearest_copy $net $point SCE]]
    } else {
      incr rehooked [move_pin $iterm [nearest_copy $net $point]]
    }
  }
}
puts "$rehooked new pins moved to a nearer copy of their net, new registers on [dict size $leaf_added] clock leaves"

# a synchronizer's second stage follows its first in the chain, and nothing may
# come between them: its scan input comes, through buffers, from the register
# that also drives its data input
proc synchronizer_second {inst} {
  set data [[find_pin $inst D] getNet]
  set net [[find_pin $inst SCD] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    if {$net eq $data} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {__(buf|dlygate|dlymetal|clkbuf)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[find_pin $driver A] getNet]
  }
  return 0
}

# stitch: each new register enters the chain just ahead of the nearest
# register on its own clock leaf
set stitched 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  set point [pin_point [find_pin $inst CLK]]
  set leaf [[find_pin $inst CLK] getNet]
  set best ""
  set best_distance ""
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {[$other findITerm SCD] eq "NULL" || $other eq $inst} {
      continue
    }
    lassign [pin_point $iterm] px py
    set distance [expr {abs($px - [lindex $point 0]) + abs($py - [lindex $point 1])}]
    if {[dict exists $is_new [$other getName]] || [synchronizer_second $other]} {
      continue
    }
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no chain register on the clock leaf of [$inst getName]"
  }
  set scan_in [find_pin $best SCD]
  set before [$scan_in getNet]
  set q [find_pin $inst Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_scan"]
  }
  $scan_in disconnect
  $scan_in connect [$q getNet]
  [find_pin $inst SCD] connect $before
  incr stitched
}
puts "$stitched registers stitched into the chains"

# the new registers get twins of the clock leaves: clock buffers that drive
# them in compact groups, each twin amid its group, so that the old leaves keep
# their load, slew and latency. Run 19 gave a twin up to 16 sinks, in strips
# across all the new registers of its leaf, and stood it beside its trunk: its
# nets ran 650 to 780 um, and 168 sinks broke the clock slew limit at tt.

# items {x y payload} halved along the longer side of their box until a part
# holds at most $limit items within a box of $span um (half perimeter)
proc halve {items limit span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set wy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $limit && $wx + $wy <= [dbu $span])} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$wx >= $wy ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [halve [lrange $sorted $half end] $limit $span]]
}

# the sizes that balancing chooses among; a twin starts at the middle one
set twin_sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# the new sinks below each parent net, the input net of their leaves' driver
set by_parent [dict create]
dict for {name count} $leaf_added {
  set leaf [$block findNet $name]
  set driver ""
  set added_sinks {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[dict exists $is_new [[$iterm getInst] getName]]} {
      lappend added_sinks $iterm
    }
  }
  if {$driver eq "" || ![regexp {__clkbuf_} [[$driver getMaster] getName]]} {
    continue
  }
  set parent [[find_pin $driver A] getNet]
  foreach iterm $added_sinks {
    dict lappend by_parent [$parent getName] [concat [pin_point $iterm] [list $iterm]]
  }
}

# A parent's twins hang on one copy of its driver (a trunk) beside that driver,
# as the tree's first level drives its leaves, so that the parent gains one
# pin, its old leaves keep their latency, and the new leaves stand as many
# stages deep as the old ones (run 4: seven twins on one parent net made its old
# leaves 3.53 ns late; run 20: eight trunks on one clock gate's net made every
# sink below it 0.45 ns later). A parent takes two trunks of six twins at most,
# or two copies of a clock gate, the weaker driver, of three. Where a clock
# gate drives the parent's driver, that gate is copied too, and its copy drives
# one trunk of eight twins at most (run 20: a trunk on a gate's net made its old
# sinks 0.05 ns later, a second 0.04 more). A twin takes
# sixteen sinks within 150 um where that allows, more and wider where it
# doesn't (run 20: ten sinks within 100 um gave nine twins to one trunk, whose
# stage then took 0.41 ns).
set twins {}
set trunks 0

# a copy of a clock gate beside it, NAME_copyN on the same clock, enable and
# scan enable, as the tree stage copies one
proc copy_gate {gate} {
  set base [regsub {_copy[0-9]+$} [$gate getName] ""]
  set index 1
  while {[$::block findInst ${base}_copy$index] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $::block [$gate getMaster] ${base}_copy$index]
  foreach pin {CLK GATE SCE} {
    move_pin [find_pin $copy $pin] [[find_pin $gate $pin] getNet]
  }
  set net [odb::dbNet_create $::block ${base}_copy${index}_clock]
  $net setSigType CLOCK
  [find_pin $copy GCLK] connect $net
  $copy setLocation {*}[$gate getLocation]
  $copy setPlacementStatus PLACED
  lappend ::new_cells $copy
  dict set ::is_new [$copy getName] 1
  incr ::trunks
  return $copy
}
dict for {name items} $by_parent {
  set parent [$block findNet $name]
  set driver [net_driver $parent]
  set gate [expr {$driver ne "" && [regexp {__sdlclkp_} [[$driver getMaster] getName]]}]
  set copied [expr {$gate || ($driver ne "" && [regexp {__clkbuf_} [[$driver getMaster] getName]])}]
  set per_trunk 6
  set capacity 12
  if {$gate} {
    set per_trunk 3
    set capacity 6
  }
  set source ""
  set grand ""
  if {$copied && !$gate} {
    set source [[find_pin $driver A] getNet]
    set above [net_driver $source]
    if {$above ne "" && [regexp {__sdlclkp_} [[$above getMaster] getName]]} {
      set grand $above
      set per_trunk 8
      set capacity 8
    }
  }
  foreach {limit span} {16 150 24 200 32 300 64 2000} {
    set groups [halve $items $limit $span]
    if {[llength $groups] <= $capacity} {
      break
    }
  }
  set group_twins {}
  foreach group $groups {
    set index [expr {[llength $twins] + 1}]
    set twin [odb::dbInst_create $block [$db findMaster [lindex $twin_sizes 2]] eco_clock_leaf_$index]
    move_pin [find_pin $twin A] $parent
    set net [odb::dbNet_create $block eco_clock_leaf_${index}_clock]
    $net setSigType CLOCK
    [find_pin $twin X] connect $net
    set sx 0
    set sy 0
    foreach item $group {
      lassign $item px py iterm
      move_pin $iterm $net
      set sx [expr {$sx + $px}]
      set sy [expr {$sy + $py}]
    }
    $twin setLocation [expr {int($sx / [llength $group])}] [expr {int($sy / [llength $group])}]
    $twin setPlacementStatus PLACED
    lappend twins $twin
    lappend group_twins [concat [$twin getLocation] [list $twin]]
    lappend new_cells $twin
    dict set is_new [$twin getName] 1
  }
  if {!$copied} {
    continue
  }
  if {$grand ne ""} {
    set source [[find_pin [copy_gate $grand] GCLK] getNet]
  }
  foreach part [halve $group_twins $per_trunk 1e6] {
    if {$gate} {
      # a gate that drives leaves itself is the trunk (run 8: ten twins on one
      # gate's net made it 0.3 ns slower)
      set net [[find_pin [copy_gate $driver] GCLK] getNet]
    } else {
      set trunk [odb::dbInst_create $block [$driver getMaster] eco_clock_trunk_[incr trunks]]
      move_pin [find_pin $trunk A] $source
      set net [odb::dbNet_create $block eco_clock_trunk_${trunks}_clock]
      $net setSigType CLOCK
      [find_pin $trunk X] connect $net
      # beside the driver that it copies, so that the net above gains no more
      # than a stub (run 5: placed at its twins, 100 um and more away, it
      # slowed a gate by 0.2 ns)
      $trunk setLocation {*}[$driver getLocation]
      $trunk setPlacementStatus PLACED
      lappend new_cells $trunk
      dict set is_new [$trunk getName] 1
    }
    foreach item $part {
      move_pin [find_pin [lindex $item 2] A] $net
    }
  }
}
if {[llength $twins]} {
  legalize
}
puts "[llength $twins] leaf buffers added amid the new sinks, under $trunks copies of clock buffers and gates"

# balancing, on the placement's parasitics at ss: a twin whose sinks' slew
# exceeds 0.16 ns grows a size. One whose sinks arrive after 3.40 ns grows if
# its load is felt (slew over 0.10 ns); if it is light (slew under 0.08 ns), its
# trunk is the slow stage, and it shrinks to ease that (run 20: light twins
# grown to the largest size came 0.06 ns later). One whose sinks arrive before
# 3.10 ns shrinks a size. None shrinks below the size that its slew needed.
# A trunk buffer all of whose twins arrive before 3.10 ns shrinks a size, down
# to clkbuf_4 (run 20: twins held at their size by slew came 0.11 ns early).
# The window stands inside release 1.0's insertion (3.06 to 3.34 ns routed)
# with the placement estimate's error of ECO run 17 (within 0.07 ns of the
# routed figure) in hand, below the insertion limit of 3.5 ns, and keeps the
# new sinks late enough for the skew across the three trees in shift.
source flow/timing.tcl
source scripts/clock_sinks.tcl
set ::clock_tree_built 1
read_corner_constraints
set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [[$block findITerm [get_full_name $pin]] getId] $pin
}
proc twin_sinks {twin} {
  set result {}
  foreach iterm [[[find_pin $twin X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      if {![dict exists $::sink_pins [$iterm getId]]} {
        error "[[$iterm getInst] getName] on [$twin getName]'s net is no register clock pin"
      }
      lappend result [dict get $::sink_pins [$iterm getId]]
    }
  }
  return $result
}
proc twin_timing {twin} {
  set latest ""
  set slew 0.0
  foreach pin [twin_sinks $twin] {
    set value [arrival $pin func_slow]
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list $latest $slew]
}
proc range_text {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set early 3.10
set late 3.40
set slew_cap 0.16
set floor [dict create]
for {set round 1} {$round <= 6 && [llength $twins]} {incr round} {
  estimate_parasitics -placement
  set grown 0
  set shrunk 0
  set range {}
  set trunk_latest [dict create]
  foreach twin $twins {
    lassign [twin_timing $twin] latest slew
    lappend range $latest
    set trunk [[[find_pin $twin A] getNet] getName]
    if {![dict exists $trunk_latest $trunk] || $latest > [dict get $trunk_latest $trunk]} {
      dict set trunk_latest $trunk $latest
    }
    set index [lsearch $twin_sizes [[$twin getMaster] getName]]
    if {$slew > $slew_cap && $index < 3} {
      dict set floor [$twin getName] [expr {$index + 1}]
    }
    set lowest 0
    if {[dict exists $floor [$twin getName]]} {
      set lowest [dict get $floor [$twin getName]]
    }
    if {$index < 3 && ($slew > $slew_cap || ($latest > $late && $slew > 0.10))} {
      $twin swapMaster [$db findMaster [lindex $twin_sizes [expr {$index + 1}]]]
      incr grown
    } elseif {$index > $lowest && (($latest > $late && $slew < 0.08 && $index > 1) || $latest < $early)} {
      $twin swapMaster [$db findMaster [lindex $twin_sizes [expr {$index - 1}]]]
      incr shrunk
    }
  }
  dict for {name latest} $trunk_latest {
    if {![regexp {^eco_clock_trunk_[0-9]+_clock$} $name] || $latest >= $early} {
      continue
    }
    set trunk [$block findInst [regsub {_clock$} $name ""]]
    set index [lsearch $twin_sizes [[$trunk getMaster] getName]]
    if {$index > 1} {
      $trunk swapMaster [$db findMaster [lindex $twin_sizes [expr {$index - 1}]]]
      incr shrunk
    }
  }
  puts [format "balancing, round %d: new sinks %s at ss, %d twins grown, %d shrunk" \
    $round [range_text $range] $grown $shrunk]
  if {$grown + $shrunk == 0} {
    break
  }
}
legalize
estimate_parasitics -placement
set sizes [dict create]
set worst_slew 0.0
set range {}
foreach twin $twins {
  dict incr sizes [[$twin getMaster] getName]
  lassign [twin_timing $twin] latest slew
  lappend range $latest
  set worst_slew [expr {max($worst_slew, $slew)}]
}
set all {}
dict for {pin clock} [clock_sinks] {
  if {$clock eq "clk_core"} {
    lappend all [arrival $pin func_slow]
  }
}
puts [format "balanced: twins' sinks %s, worst slew %.3f ns; every clk_core sink %s (placement estimate, ss)" \
  [range_text $range] $worst_slew [range_text $all]]
dict for {master count} $sizes {
  puts [format "  %4d twins of %s" $count $master]
}

# every pin of a new cell connected, and every net with one driver
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set drivers [llength [lmap iterm [$net getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers > 1} {
    error "net [$net getName] has $drivers drivers"
  }
}

global_connect

# the cells of the patch, and every net whose pins changed or moved, for the
# later steps
set handle [open $::env(FLOW_DIR)/eco_1_edit.cells w]
foreach inst $new_cells {
  puts $handle [$inst getName]
}
close $handle
set touched [dict create]
foreach inst [concat $new_cells $edited] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name $released {
  dict set touched $name 1
}
set handle [open $::env(FLOW_DIR)/eco_1_edit.nets w]
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle

write_db $::env(FLOW_DIR)/eco_1_edit.odb
