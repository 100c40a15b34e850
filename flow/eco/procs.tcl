proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

# the cells of release 1.0 are neither sized nor moved: repair works on the
# patch and buffers nets; returns the cells that it held
proc hold_start_cells {} {
  set start [dict create]
  foreach line [read_lines $::env(FLOW_DIR)/eco_1_start.cells] {
    dict set start [lindex $line 0] 1
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

proc release_cells {held} {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# every cell as it stands: master and place
proc cell_table {} {
  set table [dict create]
  foreach inst [$::block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $table
}

# legalize new, resized and moved cells, every other cell locked; repair that
# rewrites logic may move a cell off the rows (ECO run 7: an inverter of the
# patch, left there, had no pin access for the router)
proc legalize_changed {before} {
  set moving 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      incr moving
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  return $moving
}

# a cell that repair or the router made under the name of a cell that the
# edit removed is renamed, or it would read as that cell moved; the others keep
# their names, so that holdN still counts as a hold buffer
proc rename_repairs {before} {
  set start [dict create]
  foreach line [read_lines $::env(FLOW_DIR)/eco_1_start.cells] {
    dict set start [lindex $line 0] 1
  }
  set renamed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && [dict exists $start $name]} {
      $inst rename eco_$name
      incr renamed
    }
  }
  return $renamed
}

# the nets of every cell that is new, resized or moved, with those given
proc changed_nets {before names} {
  set nets [dict create]
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc routing_layers {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1 0.3
  set_global_routing_layer_adjustment met2 0.15
  set_global_routing_layer_adjustment met3 0.05
  set_global_routing_layer_adjustment met4 0.05
}

proc limit_violations {} {
  sta::with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all {\(VIOLATED\)} $text]
}

proc all_limit_violations {} {
  return [expr {[limit_violations] + [without_constants {limit_violations}]}]
}

proc worst {kind} {
  return [tcl::mathfunc::min {*}[lmap scene [all_scenes] {scene_slack $scene $kind}]]
}
