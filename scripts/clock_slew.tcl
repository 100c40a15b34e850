# clock-path slew at every pin of the clock trees, each mode and corner, where a
# constraint limits it with set_max_transition -clock_path
# env: SDC_FUNC, SDC_SHIFT, CHECK_ODB, and SPEF_SLOW with SPEF_FAST
source flow/libraries.tcl

set limited 0
foreach sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
  if {![file exists $sdc]} {
    puts "FAIL  no constraints $sdc"
    exit 1
  }
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  incr limited [regexp -all -line {^\s*set_max_transition\s.*-clock_path} $text]
}
if {$limited == 0} {
  puts "no constraint sets set_max_transition -clock_path, so the clock-path slew has no limit to check"
  exit 0
}

foreach file [list $::env(CHECK_ODB) $::env(SPEF_SLOW) $::env(SPEF_FAST)] {
  if {![file exists $file]} {
    puts "FAIL  no file $file"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_corner_constraints
foreach corner {slow fast} {
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $::env(SPEF_[string toupper $corner])
  }
}

# pins of the trees: from each clock sink up through the cells of the network
set pins [dict create]
proc climb {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::pins $name]} {
    return
  }
  dict set ::pins $name $pin
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set ::pins [get_full_name $driver] $driver
    set cell [get_property $driver instance]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $input] || [regexp {/(A|A0|A1|CLK)$} [get_full_name $input]]} {
        if {[llength [get_property $input clocks]]} {
          climb $input
        }
      }
    }
  }
}
foreach pin [all_registers -clock_pins] {
  climb $pin
}
puts "[dict size $pins] clock network pins"

set failures 0
foreach scene {func_slow func_fast shift_slow shift_fast} {
  sta::with_output_to_variable text [list report_check_types -scenes $scene -max_slew -violators]
  set missed 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name] && [dict exists $pins $name]} {
      incr missed
    }
  }
  set worst 0.0
  set worst_pin ""
  dict for {name pin} $pins {
    sta::with_output_to_variable text [list report_slews -scenes $scene -digits 4 $pin]
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      if {$value > $worst} {
        set worst $value
        set worst_pin $name
      }
    }
  }
  if {$worst_pin eq ""} {
    puts "FAIL  no slew read in $scene"
    exit 1
  }
  puts [format "%s  clock-path slew %s: worst %.3f ns at %s, %d pins over their limit" \
    [expr {$missed ? "FAIL" : "PASS"}] $scene $worst $worst_pin $missed]
  if {$missed} {
    incr failures
  }
}
if {$failures} {
  exit 1
}
