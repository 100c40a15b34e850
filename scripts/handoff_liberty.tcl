# one corner's timing view at the top level, the block alone on top ports
set folder $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set work $::env(CHECK_DIR)
set sdc_file $folder/func.sdc
set view $folder/scheldt_cal.$corner.lib
set table_file $folder/clock_insertion.txt

set failures 0
proc verdict {ok name text} {
  puts [format "%-4s  %-44s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

foreach file [list $view $table_file $sdc_file $::env(CELL_LIBERTY)] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "no file $file"
  }
}
file mkdir $work

# the plan's clock of each synchronous port
set port_clocks {
  clk_core {ref_valid ref_data trim_ready trim_valid trim_data dither_chip}
  clk_obs {obs_valid obs_data}
  clk_ring {ring_data_in ring_frame_in ring_data_out ring_frame_out}
  clk_scan {scan_in scan_out}
}
proc port_clock {name} {
  regsub {\[\d+\]$} $name {} base
  dict for {clock ports} $::port_clocks {
    if {$base in $ports} {
      return $clock
    }
  }
  return ""
}

read_liberty $::env(CELL_LIBERTY)
read_liberty $view
if {[llength [get_lib_cells -quiet scheldt_cal_$corner/scheldt_cal]] != 1} {
  error "$view holds no cell scheldt_cal in library scheldt_cal_$corner"
}

# top netlist from the view's ports
set inputs {}
set outputs {}
set buses [dict create]
foreach port [get_lib_pins scheldt_cal_$corner/scheldt_cal/*] {
  set name [get_name $port]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    continue
  }
  if {[get_property $port direction] eq "output"} {
    lappend outputs $name
  } else {
    lappend inputs $name
  }
}
set declarations {}
set connections {}
set bits {}
foreach name [concat $inputs $outputs] {
  set direction [expr {$name in $outputs ? "output" : "input"}]
  if {[dict exists $buses $name]} {
    set indices [dict get $buses $name]
    set high [tcl::mathfunc::max {*}$indices]
    set low [tcl::mathfunc::min {*}$indices]
    if {[llength $indices] != $high - $low + 1} {
      error "bus $name of the view has gaps"
    }
    lappend declarations "  $direction \[$high:$low\] $name;"
    foreach index $indices {
      lappend bits "$name\[$index\]"
    }
  } else {
    lappend declarations "  $direction $name;"
    lappend bits $name
  }
  lappend connections "    .$name\($name\)"
}
set netlist $work/top.$corner.v
set file [open $netlist w]
puts $file "module top ([join [concat $inputs $outputs] {, }]);"
puts $file [join $declarations \n]
puts $file "  scheldt_cal u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design top

set miswired {}
foreach bit $bits {
  set pins [lmap pin [get_pins -quiet -of_objects [get_nets -quiet $bit]] {get_full_name $pin}]
  if {$pins ne [list "u_block/$bit"]} {
    lappend miswired $bit
  }
}
verdict [expr {[llength $miswired] == 0}] "view $corner read and wired" \
  "[llength $bits] ports on top ports[expr {[llength $miswired] ? ", miswired [lrange $miswired 0 4]" : ""}]"

# the constraints' clocks, drivers, loads and port delays; derates and exceptions
# act inside the block and are already in the view
set kept {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load set_input_delay set_output_delay set if}
set inside {source set_timing_derate set_max_transition set_max_delay set_min_delay set_false_path set_multicycle_path}
set references [dict create]
proc at_mean_arrival {clock} {
  set reference ${clock}_mean
  if {![dict exists $::references $clock]} {
    set object [get_clocks $clock]
    set waveform [lmap edge [$object waveform] {sta::time_sta_ui $edge}]
    create_clock -name $reference -period [get_property $object period] -waveform $waveform
    dict set ::references $clock $reference
  }
  return [list -clock $reference]
}
set ::clock_tree_built 1
set file [open $sdc_file]
set text [read $file]
close $file
set command ""
set uncertainties {}
set left_out {}
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set trimmed [string trim $command]
  set command ""
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    continue
  }
  set name [lindex [split $trimmed] 0]
  if {$name in $kept} {
    uplevel #0 $trimmed
    if {$name eq "set_clock_uncertainty"} {
      lappend uncertainties $trimmed
    }
  } elseif {$name in $inside} {
    dict incr left_out $name
  } else {
    error "the check does not know the constraint $name in $sdc_file"
  }
}
puts "left to the view: [join [lmap {name count} $left_out {format "%s %d" $name $count}] {, }]"

# the front end's registers are balanced against the mean clk_core insertion, so each
# reference clock arrives at the block's pin plus that clock's mean register insertion
set file [open $table_file]
set table [split [string trim [read $file]] \n]
close $file
foreach {clock reference} $references {
  set mean ""
  foreach row [lrange $table 1 end] {
    if {[lrange $row 0 2] eq [list $corner $clock registers]} {
      set mean [lindex $row 5]
    }
  }
  if {![string is double -strict $mean]} {
    error "no $corner $clock registers row in $table_file"
  }
  set source [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
  sta::with_output_to_variable text [list report_arrival -digits 4 [get_pins u_block/$source]]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> pin_arrival]} {
    error "no rising arrival of $clock at u_block/$source"
  }
  set latency [expr {$pin_arrival + $mean}]
  set_clock_latency -source $latency [get_clocks $reference]
  puts [format "reference %-9s %.3f ns at the pin + %.3f ns mean insertion = %.3f ns" $clock $pin_arrival $mean $latency]
}
foreach line $uncertainties {
  uplevel #0 $line
}

# arcs of every port, by role and related pin
set arcs [dict create]
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_block]]] {
  set from [string range [get_full_name [$edge from_pin]] 8 end]
  set to [string range [get_full_name [$edge to_pin]] 8 end]
  dict lappend arcs $to [list [$edge role] $from]
  if {$from ne $to} {
    dict lappend arcs $from [list [$edge role] $to]
  }
}
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $source] [get_name $clock]
  }
}
set missing {}
set static {}
foreach bit $bits {
  set case [sta::pin_sim_logic_value [get_pins u_block/$bit]]
  if {$case in {0 1}} {
    lappend static "$bit at $case"
    continue
  }
  set clock [port_clock $bit]
  if {[dict exists $clock_ports $bit]} {
    set want [list [list period $bit] [list width $bit]]
  } elseif {[dict exists $port_clocks $bit]} {
    lappend static "$bit not a clock here"
    continue
  } elseif {$clock in [dict values $clock_ports]} {
    set pin [lindex [dict keys [dict filter $clock_ports value $clock]] 0]
    if {[get_property [get_ports $bit] direction] eq "output"} {
      set want [list [list {Reg Clk to Q} $pin]]
    } else {
      set want [list [list setup $pin] [list hold $pin]]
    }
  } else {
    set want {}
  }
  set found [expr {[dict exists $arcs $bit] ? [dict get $arcs $bit] : {}}]
  set lacking {}
  foreach arc $want {
    if {$arc ni $found} {
      lappend lacking "[lindex $arc 0] from [lindex $arc 1]"
    }
  }
  if {[llength $found] == 0} {
    lappend missing "$bit (no arc)"
  } elseif {[llength $lacking]} {
    lappend missing "$bit ([join $lacking {, }])"
  }
}
verdict [expr {[llength $missing] == 0}] "view $corner arcs" \
  "[expr {[llength $bits] - [llength $static]}] ports with their arcs[expr {[llength $missing] ? ", missing: [join [lrange $missing 0 4] {; }]" : ""}]"
puts "no arc needed: [join $static {, }]"

# port budgets: the worst setup and hold slack of each clock's inputs and outputs
set groups [dict create]
foreach bit $bits {
  set clock [port_clock $bit]
  if {$clock ni [dict values $clock_ports]} {
    continue
  }
  set side [expr {[get_property [get_ports $bit] direction] eq "output" ? "outputs" : "inputs"}]
  dict lappend groups "$clock $side" $bit
}
if {[dict size $groups] == 0} {
  error "no port has a budget in $sdc_file"
}
foreach {group members} $groups {
  foreach check {max min} {
    set worst ""
    set name ""
    foreach bit $members {
      set slack [get_property [get_ports $bit] slack_$check]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set worst INF
        set name $bit
        break
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set name $bit
      }
    }
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    if {$worst eq "INF"} {
      verdict 0 "budget $corner $group $label" "$name is not timed"
    } else {
      verdict [expr {$worst >= 0}] "budget $corner $group $label" \
        [format "%+.3f ns worst, %s, %d ports" $worst $name [llength $members]]
    }
  }
}

if {$failures} {
  puts "view $corner: $failures checks failed"
  exit 1
}
puts "view $corner: all checks pass"
