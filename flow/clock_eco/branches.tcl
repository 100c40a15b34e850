# clock sinks by branch: the tap or clock gate above each sink, its twin leaf
# if the update gate's ECO added one, and the late arrival in a scene; the
# design, its constraints and parasitics must be loaded

proc output_of {inst} {
  foreach pin {X Y GCLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc driver_cell {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach pin {A CLK A0} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# the cells from a sink up to the port, nearest first
proc clock_path {iterm} {
  set cells {}
  while {[set inst [driver_cell $iterm]] ne ""} {
    lappend cells $inst
    set iterm [clock_input $inst]
    if {$iterm eq "" || [llength $cells] > 40} {
      break
    }
  }
  return $cells
}

proc is_branch {inst} {
  return [expr {[regexp {^clock_tap_[0-9]+$} [$inst getName]] || [string match *sdlclkp* [[$inst getMaster] getName]]}]
}

# sink pin name -> {domain branch twin_leaf leaf}
proc sink_branches {domain} {
  set table [dict create]
  dict for {pin clock} $domain {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set path [clock_path $iterm]
    set branch ""
    set twin ""
    foreach cell $path {
      if {[string match eco_clock_leaf_* [$cell getName]] && $twin eq ""} {
        set twin [$cell getName]
      }
      if {[is_branch $cell]} {
        set branch [$cell getName]
        break
      }
    }
    if {$branch eq ""} {
      set branch [expr {[llength $path] > 1 ? [[lindex $path end-1] getName] : $clock}]
    }
    set leaf [expr {[llength $path] ? [[lindex $path 0] getName] : ""}]
    dict set table [get_full_name $pin] [list $clock $branch $twin $leaf $pin]
  }
  return $table
}

# branch -> {count min max} of the late arrivals in a scene
proc branch_table {sinks scene} {
  set values [dict create]
  dict for {name entry} $sinks {
    lassign $entry clock branch twin leaf pin
    set key [expr {$twin eq "" ? $branch : "$branch twins"}]
    dict lappend values [list $clock $key] [arrival $pin $scene]
  }
  set table [dict create]
  dict for {key list} $values {
    dict set table $key [list [llength $list] [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
  }
  return $table
}

proc print_branches {title table} {
  puts "$title"
  set pairs [lmap {key value} $table {list $key $value}]
  foreach item [lsort -real -decreasing -index {1 2} $pairs] {
    lassign $item key value
    lassign $key clock branch
    lassign $value count low high
    puts [format "  %-9s %-48s %5d  %.3f to %.3f ns" $clock $branch $count $low $high]
  }
}
