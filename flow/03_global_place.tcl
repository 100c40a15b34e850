source flow/libraries.tcl

read_db $flow_dir/02_scan_swap.odb
read_constraints
bar_cells
set block [ord::get_db_block]

# the obs registers stand at the south end of the channel between the macro
# groups, beside their pins and root mux, so that the obs tree stays near 1.0 ns;
# the logic behind them up to the next registers joins them, so that only the
# read word leaves through the channel. The ring registers stand just south of
# the channel's north end, since their wide buses to the band overflow the
# channel itself
proc macro_box {pattern} {
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      return [$inst getBBox]
    }
  }
  error "no macro matches $pattern"
}
set core [$block getCoreArea]
set halo [expr {round(10 * [$block getDbUnitsPerMicron])}]
set channel_x0 [expr {[[macro_box {^u_gradient[./]u_macro$}] xMax] + $halo}]
set channel_x1 [expr {[[macro_box {^u_capture_b0[./]u_macro$}] xMin] - $halo}]
set north_row [expr {[[macro_box {^u_capture_b0[./]u_macro$}] yMin] - $halo}]
set wide [expr {200 * [$block getDbUnitsPerMicron]}]
proc fanout_cone {registers} {
  set cone {}
  set seen [dict create]
  foreach inst $registers {
    dict set seen [$inst getName] 1
  }
  set front $registers
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || [dict exists $seen [$cell getName]] || [[$cell getMaster] isBlock]} {
            continue
          }
          dict set seen [$cell getName] 1
          lappend cone $cell
          if {[$cell findITerm CLK] eq "NULL"} {
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return $cone
}

foreach {name pattern fill x0 x1 top cone} [list \
  obs {^u_obs_clock_mux[./]u_cell$} 0.4 $channel_x0 $channel_x1 "" 1 \
  ring {^u_ring_clock_mux[./]u_cell$} 0.3 [expr {$channel_x0 - $wide}] [expr {$channel_x1 + $wide}] $north_row 0] {
  set mux ""
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      set mux $inst
    }
  }
  if {$mux eq ""} {
    error "no root mux for $name"
  }
  set registers {}
  set area 0.0
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers [$iterm getInst]
    }
  }
  if {$cone} {
    lappend registers {*}[fanout_cone $registers]
  }
  foreach inst $registers {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set height [expr {max(60 * [$block getDbUnitsPerMicron], round($area / $fill / ($x1 - $x0)))}]
  if {$top eq ""} {
    set y0 [$core yMin]
    set y1 [expr {$y0 + $height}]
  } else {
    set y1 $top
    set y0 [expr {$y1 - $height}]
  }
  set region [odb::dbRegion_create $block ${name}_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region ${name}_registers]
  foreach inst $registers {
    $group addInst $inst
  }
  puts [format "%s registers and their cone: %d cells in %.1f x %.1f um at %.1f %.1f" $name [llength $registers] \
    [expr {($x1 - $x0) / 1000.0}] [expr {$height / 1000.0}] [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]]
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density 0.5 -random_seed 1

# clock domain of a register, by the root mux that its clock net traces back to
set roots {core u_core_clock_mux obs u_obs_clock_mux ring u_ring_clock_mux}
set net_domain [dict create]
proc net_domain {net} {
  set name [$net getName]
  if {[dict exists $::net_domain $name]} {
    return [dict get $::net_domain $name]
  }
  set domain ""
  set driver [net_driver $net]
  if {$driver ne ""} {
    dict for {candidate root} $::roots {
      if {[regexp "^${root}\[./\]" [$driver getName]]} {
        set domain $candidate
      }
    }
    if {$domain eq ""} {
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set domain [net_domain [$input getNet]]
      }
    }
  }
  dict set ::net_domain $name $domain
  return $domain
}

proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
  }
  set domain ""
  if {[$iterm getNet] ne "NULL"} {
    set domain [net_domain [$iterm getNet]]
  }
  if {$domain eq ""} {
    error "no clock root found for [$inst getName]"
  }
  return $domain
}

set net_driver [dict create]
proc net_driver {net} {
  set name [$net getName]
  if {![dict exists $::net_driver $name]} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    dict set ::net_driver $name $driver
  }
  return [dict get $::net_driver $name]
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [net_driver $net]
}

set registers {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend registers $inst
    dict set domain_of $inst [clock_domain $inst]
  }
}

# a synchronizer's first stage samples a register of another domain, or a constant
# under an asynchronous reset; its only load is the second stage, which follows it
# in the chain so that no chain ends on it
set next_stage [dict create]
foreach inst $registers {
  set source [driver_of [$inst findITerm D]]
  if {$source eq ""} {
    continue
  }
  set foreign [expr {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]}]
  set constant [expr {[string match *conb* [[$source getMaster] getName]] && [$inst findITerm RESET_B] ne "NULL"}]
  if {!$foreign && !$constant} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set second [lindex $loads 0]
  if {[llength $loads] == 1 && [dict exists $domain_of $second] && [dict get $domain_of $second] eq [dict get $domain_of $inst]} {
    dict set next_stage $inst $second
  }
}
puts "[dict size $next_stage] synchronizer first stages"

# units of the chains: a register, or a first stage with its second
set units [dict create core {} obs {} ring {}]
set seconds [dict values $next_stage]
foreach inst $registers {
  if {$inst in $seconds} {
    continue
  }
  set unit [list $inst]
  while {[dict exists $next_stage [lindex $unit end]]} {
    lappend unit [dict get $next_stage [lindex $unit end]]
  }
  dict lappend units [dict get $domain_of $inst] $unit
}

proc unit_x {unit} {
  return [lindex [[lindex $unit 0] getLocation] 0]
}

proc unit_y {unit} {
  return [lindex [[lindex $unit 0] getLocation] 1]
}

# order a cluster in vertical bands of about 100 um, down one and up the next
proc snake {cluster} {
  if {[llength $cluster] == 0} {
    return {}
  }
  set xs [lmap unit $cluster {unit_x $unit}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set bands [expr {max(2, 2 * round(($x1 - $x0) / [dbu 200.0]))}]
  set width [expr {($x1 - $x0 + 1.0) / $bands}]
  set keyed {}
  foreach unit $cluster {
    set band [expr {int(([unit_x $unit] - $x0) / $width)}]
    set y [unit_y $unit]
    lappend keyed [list $band [expr {$band % 2 ? $y : -$y}] $unit]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]
}

# six core chains in vertical stripes of equal register count
set core [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} [dict get $units core]]
set total 0
foreach unit $core {
  incr total [llength $unit]
}
set chains {}
set cluster {}
set count 0
set filled 0
foreach unit $core {
  lappend cluster $unit
  incr count [llength $unit]
  if {[llength $chains] < 5 && $count >= ($total * ([llength $chains] + 1)) / 6} {
    lappend chains [snake $cluster]
    set cluster {}
  }
}
lappend chains [snake $cluster]
lappend chains [snake [dict get $units obs]]
lappend chains [snake [dict get $units ring]]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# stitch: scan_in[i], the chain's registers from SCD to Q, scan_out[i]
set dropped {}
for {set i 0} {$i < 8} {incr i} {
  set chain [concat {*}[lindex $chains $i]]
  set net [port_net "scan_in\[$i\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $net
    }
  }
  set bterm [$block findBTerm "scan_out\[$i\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    lappend dropped $old
  }
  set first [lindex $chain 0]
  set last [lindex $chain end]
  puts [format "chain %d: %5d registers, %s, from %s to %s" $i [llength $chain] \
    [dict get $domain_of $first] [$first getName] [$last getName]]
}

# the ties that held the scan outputs low
foreach net [lsort -unique $dropped] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match *conb* [[$inst getMaster] getName]]} {
        set others 0
        foreach pin [$inst getITerms] {
          if {$pin ne $iterm && [$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
            incr others
          }
        }
        if {$others == 0} {
          odb::dbInst_destroy $inst
        }
      }
    }
    odb::dbNet_destroy $net
  }
}
global_placement -incremental -timing_driven -density 0.5 -random_seed 1

# endpoints that no mode times
proc unconstrained {mode} {
  set_mode $mode
  set file $::flow_dir/03_unconstrained_$mode.txt
  check_setup -verbose -unconstrained_endpoints > $file
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^  (\S+)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}
set func [unconstrained func]
set shift [unconstrained shift]
set_mode func
set shift_set [dict create]
foreach pin $shift {
  dict set shift_set $pin 1
}
set untimed {}
foreach pin $func {
  if {[dict exists $shift_set $pin]} {
    lappend untimed $pin
  }
}
puts "unconstrained endpoints: [llength $func] in func, [llength $shift] in shift, [llength $untimed] in both"
if {[llength $untimed]} {
  error "endpoints that no mode times: [lrange $untimed 0 19]"
}

report_wns
report_tns

write_db $flow_dir/03_global_place.odb
write_def $flow_dir/03_global_place.def
write_verilog $flow_dir/03_global_place.v
