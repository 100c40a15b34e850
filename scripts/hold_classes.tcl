# hold by class of path in each mode at ss, tt and ff, and the hold buffers spent on each class
# env: CHECK_ODB, LIBERTY_FILES, TT_LIBERTY_FILES, FAST_LIBERTY_FILES, SDC_FUNC, SDC_SHIFT, SDC_CAPTURE, PDK_ROOT, CHECK_DIR
set modes {func SDC_FUNC shift SDC_SHIFT capture SDC_CAPTURE}
set corners {ss LIBERTY_FILES max tt TT_LIBERTY_FILES nom ff FAST_LIBERTY_FILES min}
set classes {sram_input sram_read fifo crossing scan other}
set limit_pct 8.0

set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set files [list $::env(CHECK_ODB)]
foreach {mode variable} $modes {
  lappend files $::env($variable)
}
foreach {corner libraries rules} $corners {
  lappend files {*}$::env($libraries) $rules_dir/rules.openrcx.sky130A.$rules.calibre
}
foreach file $files {
  if {![file exists $file]} {
    puts "FAIL  no file $file"
    exit 1
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Read the libraries as the flow does, typical last: the constraints choose the
# reference register of their port delays on the last library read.
set read {}
foreach libraries {LIBERTY_FILES FAST_LIBERTY_FILES TT_LIBERTY_FILES} {
  foreach lib $::env($libraries) {
    if {$lib ni $read} {
      read_liberty $lib
      lappend read $lib
    }
  }
}
set ::clock_tree_built 1
foreach {mode variable} $modes {
  read_sdc -mode $mode $::env($variable)
}
foreach {mode variable} $modes {
  foreach {corner libraries rules} $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env($libraries)
  }
}

# wires by the kit's rules: maximum at ss, nominal at tt, minimum at ff
file mkdir $::env(CHECK_DIR)
foreach {corner libraries rules} $corners {
  set spef $::env(CHECK_DIR)/hold_classes.$corner.spef
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $spef
  foreach {mode variable} $modes {
    read_spef -corner ${mode}_$corner $spef
  }
}

# standard cells without fill, decap and taps, and the holdN cells of hold repair
set macros [dict create]
set hold_buffers [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [string map {\\ ""} [$inst getName]] 1
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold_buffers $inst $area
  }
}
if {$cell_area <= 0 || [dict size $macros] == 0} {
  puts "FAIL  no standard cells or no macros in $::env(CHECK_ODB)"
  exit 1
}

# A class depends on where a path starts, so paths are searched from groups of
# starts that share tree, fifo side and kind. Each endpoint then gives its worst
# path from every group, not only its worst path overall. A register's tree is
# the clock that reaches it in func, and the mode of commands stays func for that.
set_mode func
set groups [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    dict lappend groups [list [get_name $clock] [string match u_obs_fifo.* $name] [dict exists $macros $name]] $cell
  }
}
dict set groups {{} 0 0} [all_inputs]

# kind, tree and fifo side of an endpoint
set endpoints [dict create]
proc endpoint {path} {
  set name [get_full_name [get_property $path endpoint]]
  if {[dict exists $::endpoints $name]} {
    return [dict get $::endpoints $name]
  }
  set tree ""
  set fifo 0
  if {![regexp {^(.*)/([^/]+)$} $name -> inst port]} {
    set kind [expr {[string match scan_out* $name] ? "scan" : "port"}]
  } else {
    if {$port eq "SCD"} {
      set kind scan
    } elseif {[dict exists $::macros $inst]} {
      set kind macro
    } elseif {[regexp {(^|\.)u_[a-z_]+(_sync|_to_[a-z]+)\.stage1_q} $inst] && ![string match *reset_sync.* $inst]} {
      set kind sync
    } else {
      set kind data
    }
    set tree [lmap clock [get_property [get_property $path endpoint_clock_pin] clocks] {get_name $clock}]
    set fifo [string match u_obs_fifo.* $inst]
  }
  dict set ::endpoints $name [list $kind $tree $fifo]
  return [list $kind $tree $fifo]
}

# the first class that applies
proc path_class {start_tree start_fifo start_macro kind end_tree end_fifo} {
  if {$kind eq "scan"} {
    return scan
  }
  if {$kind eq "macro"} {
    return sram_input
  }
  if {$start_macro} {
    return sram_read
  }
  if {$kind eq "sync" || ($start_tree ne "" && $end_tree ne "" && $start_tree ne $end_tree)} {
    return crossing
  }
  if {$start_fifo != $end_fifo} {
    return fifo
  }
  return other
}

# worst slack per class and scene, and per endpoint over all scenes
set worst [dict create]
set endpoint_worst [dict create]
foreach {mode variable} $modes {
  foreach {corner libraries rules} $corners {
    set scene ${mode}_$corner
    set by_endpoint [dict create]
    dict for {key objects} $groups {
      lassign $key start_tree start_fifo start_macro
      foreach path [find_timing_paths -from $objects -path_delay min -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        set class [path_class $start_tree $start_fifo $start_macro {*}[endpoint $path]]
        if {![dict exists $by_endpoint $end] || $slack < [dict get $by_endpoint $end]} {
          dict set by_endpoint $end $slack
        }
        if {![dict exists $worst $class $scene] || $slack < [lindex [dict get $worst $class $scene] 0]} {
          set clock_pin [expr {[string match */* $end] ? [get_full_name [get_property $path endpoint_clock_pin]] : ""}]
          dict set worst $class $scene [list $slack [get_full_name [get_property $path startpoint]] $end $clock_pin]
        }
        if {![dict exists $endpoint_worst $end] || $slack < [lindex [dict get $endpoint_worst $end] 0]} {
          dict set endpoint_worst $end [list $slack $class]
        }
      }
    }

    # a start outside every group would leave its paths out
    set ends [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      if {![dict exists $by_endpoint $end] || abs([dict get $by_endpoint $end] - [get_property $path slack]) > 0.0005} {
        puts "FAIL  $scene: the worst path to $end starts at [get_full_name [get_property $path startpoint]], in no group"
        exit 1
      }
      dict set ends $end 1
    }
    if {[dict size $ends] == 0 || [dict size $ends] != [dict size $by_endpoint]} {
      puts "FAIL  $scene: [dict size $ends] hold ends in all, [dict size $by_endpoint] from the groups"
      exit 1
    }
  }
}

# endpoints fed by an output, through any combinational cells
proc fed_endpoints {iterm} {
  set found {}
  set net [$iterm getNet]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set name [string map {\\ ""} "[$inst getName]/[[$load getMTerm] getName]"]
    if {[dict exists $::endpoint_worst $name]} {
      lappend found $name
    } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[fed_endpoints $output]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[dict exists $::endpoint_worst [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# a hold buffer counts to the class of the worst endpoint that it feeds
set buffer_count [dict create]
set buffer_area [dict create]
foreach class $classes {
  dict set buffer_count $class 0
  dict set buffer_area $class 0.0
}
dict for {inst area} $hold_buffers {
  set ends [fed_endpoints [$inst findITerm X]]
  if {[llength $ends] == 0} {
    puts "FAIL  hold buffer [$inst getName] feeds no endpoint with a hold check"
    exit 1
  }
  set class [lindex [lsort -real -index 0 [lmap end $ends {dict get $endpoint_worst $end}]] 0 1]
  dict incr buffer_count $class
  dict set buffer_area $class [expr {[dict get $buffer_area $class] + $area}]
}

# table
puts "hold slack in ns, worst per class (none: no path)"
set line [format "%-11s" ""]
foreach {mode variable} $modes {
  append line [format " %-24s" $mode]
}
puts [string trimright $line]
set line [format "%-11s" class]
foreach {mode variable} $modes {
  foreach {corner libraries rules} $corners {
    append line [format " %7s" $corner]
  }
  append line " "
}
puts [string trimright $line]
set cells 0
set missed 0
set failures {}
foreach class $classes {
  set line [format "%-11s" $class]
  set timed 0
  foreach {mode variable} $modes {
    set mode_worst {}
    foreach {corner libraries rules} $corners {
      if {![dict exists $worst $class ${mode}_$corner]} {
        append line [format " %7s" none]
        continue
      }
      lassign [dict get $worst $class ${mode}_$corner] slack
      append line [format " %7.3f" $slack]
      incr timed
      incr cells
      if {$slack < 0} {
        incr missed
        if {$mode_worst eq "" || $slack < [lindex $mode_worst 0]} {
          set mode_worst [list {*}[dict get $worst $class ${mode}_$corner] ${mode}_$corner]
        }
      }
    }
    append line " "
    if {$mode_worst ne ""} {
      lappend failures [list $class {*}$mode_worst]
    }
  }
  puts [string trimright $line]
  if {$timed == 0} {
    puts "FAIL  no path of class $class in any mode"
    exit 1
  }
}

# worst path of each class and mode that misses, with the clock at both ends
proc clock_arrival {pin scene side} {
  sta::with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {$side eq "early" ? $early : $late}]
}

foreach failure $failures {
  lassign $failure class slack start end clock_pin scene
  set launch port
  if {[string match */* $start]} {
    set register [get_property [get_pins $start] instance]
    set launch [format %.3f [clock_arrival [lindex [get_pins -of_objects $register -filter "is_register_clock == 1"] 0] $scene early]]
  }
  set capture port
  if {$clock_pin ne ""} {
    set capture [format %.3f [clock_arrival [get_pins $clock_pin] $scene late]]
  }
  puts [format "FAIL  %s %s %.3f ns: %s (clock %s) to %s (clock %s)" $class $scene $slack $start $launch $end $capture]
}

puts ""
puts [format "%-11s %8s %9s %8s" class buffers "um2" "share %"]
set hold_area 0.0
foreach class $classes {
  set area [dict get $buffer_area $class]
  set hold_area [expr {$hold_area + $area}]
  puts [format "%-11s %8d %9.0f %8.2f" $class [dict get $buffer_count $class] $area [expr {100.0 * $area / $cell_area}]]
}
set share [expr {100.0 * $hold_area / $cell_area}]
set ok [expr {$missed == 0 && $share <= $limit_pct}]
puts [format "%s  hold by class: %d of %d missed, hold buffers %d, %.0f um2 of %.0f um2 of standard cells, %.2f%% (max %.1f%%)" \
  [expr {$ok ? "PASS" : "FAIL"}] $missed $cells [dict size $hold_buffers] $hold_area $cell_area $share $limit_pct]
if {!$ok} {
  exit 1
}
