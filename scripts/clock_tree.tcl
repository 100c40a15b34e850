# clock insertion and skew of a built tree, in both modes at the slow and the fast corner
# env: CHECK_ODB, and SPEF_SLOW with SPEF_FAST for a routed design
source flow/libraries.tcl

set insertion_limit 3.5
set skew_limit 0.6
set failures 0

proc verdict {ok name value limit} {
  puts [format "%-4s  %-44s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value $limit]
  if {!$ok} {
    incr ::failures
  }
}

if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL  no database $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_corner_constraints
if {[info exists ::env(SPEF_SLOW)]} {
  foreach corner {slow fast} {
    set spef $::env(SPEF_[string toupper $corner])
    if {![file exists $spef]} {
      puts "FAIL  no parasitics $spef"
      exit 1
    }
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $spef
    }
  }
} else {
  estimate_parasitics -placement
}

source scripts/clock_sinks.tcl
set block [ord::get_db_block]
set domain [clock_sinks]
set sinks [dict keys $domain]

# clk_core insertion at the slow corner by sink class
set classes [dict create registers {} macros {}]
foreach pin $sinks {
  if {[dict get $domain $pin] ne "clk_core"} {
    continue
  }
  dict lappend classes [sink_class $pin] [arrival $pin func_slow]
}
dict for {class values} $classes {
  if {[llength $values] == 0} {
    verdict 0 "clk_core $class insertion, func slow" "no sinks" "max $insertion_limit ns"
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  verdict [expr {$high <= $insertion_limit}] "clk_core $class insertion, func slow ([llength $values])" \
    [format "%.3f to %.3f ns" $low $high] "max $insertion_limit ns"
}

# skew: the spread of arrivals in each domain, and in shift across all three trees
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set groups [dict create]
  foreach pin $sinks {
    set value [arrival $pin $scene]
    dict lappend groups [dict get $domain $pin] $value
    if {[string match shift_* $scene]} {
      dict lappend groups "all trees" $value
    }
  }
  dict for {group values} $groups {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    verdict [expr {$high - $low <= $skew_limit}] "skew $group, [string map {_ " "} $scene]" \
      [format "%.3f (%.3f to %.3f)" [expr {$high - $low}] $low $high] "max $skew_limit ns"
  }
}

# shift mode: the clk_scan delay chain before the obs and ring muxes, the delay of
# one of its stages, and the stage count that brings the three trees closest
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^u_scan_delay[./]g_stage\[([0-9]+)\][./]u_stage$} [string map {\\ ""} [$inst getName]] -> index]} {
    lappend stages [list $index [$inst getName]]
  }
}
set stages [lmap item [lsort -integer -index 0 $stages] {lindex $item 1}]
set spreads [dict create]
if {[llength $stages]} {
  foreach corner {slow fast} {
    set enter [arrival [get_pins [lindex $stages 0]/A] shift_$corner]
    set leave [arrival [get_pins [lindex $stages end]/X] shift_$corner]
    set stage [expr {($leave - $enter) / [llength $stages]}]
    set core {}
    set delayed {}
    foreach pin $sinks {
      set value [arrival $pin shift_$corner]
      if {[dict get $domain $pin] eq "clk_core"} {
        lappend core $value
      } else {
        lappend delayed $value
      }
    }
    puts [format "shift %s: %d delay stages of %.3f ns, clk_core %.3f to %.3f ns, obs and ring %.3f to %.3f ns" $corner \
      [llength $stages] $stage [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core] \
      [tcl::mathfunc::min {*}$delayed] [tcl::mathfunc::max {*}$delayed]]
    for {set count 0} {$count <= 12} {incr count} {
      set shift [expr {($count - [llength $stages]) * $stage}]
      set low [expr {min([tcl::mathfunc::min {*}$core], [tcl::mathfunc::min {*}$delayed] + $shift)}]
      set high [expr {max([tcl::mathfunc::max {*}$core], [tcl::mathfunc::max {*}$delayed] + $shift)}]
      dict lappend spreads $count [expr {$high - $low}]
    }
  }
  set best ""
  dict for {count values} $spreads {
    set worst [tcl::mathfunc::max {*}$values]
    if {$best eq "" || $worst < [lindex $best 1]} {
      set best [list $count $worst]
    }
  }
  puts [format "shift: STAGES = %d would spread the three trees by %.3f ns at worst (now %d)" {*}$best [llength $stages]]
} else {
  puts "shift: no clk_scan delay stages found"
}

if {$failures} {
  puts "clock tree: $failures checks failed"
  exit 1
}
puts "clock tree: all checks pass"
