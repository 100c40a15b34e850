# register and macro clock pins of the clock trees, and their arrivals; a script
# that sources this must have the design and its constraints loaded

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

# sinks: register clock pins and macro clock pins, but not clock gates, each with
# the one functional clock that reaches it
proc clock_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[string match *sdlclkp* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    lappend sinks $pin
  }
  set macro_pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[regexp {^clk[0-9]+$} [[$iterm getMTerm] getName]]} {
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          if {$pin ni $sinks} {
            lappend sinks $pin
          }
          incr macro_pins
        }
      }
    }
  }
  if {[llength $sinks] == 0 || $macro_pins == 0} {
    fail "found [llength $sinks] clock sinks and $macro_pins macro clock pins"
  }
  set domain [dict create]
  foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      fail "[get_full_name $pin] is reached by [llength $clocks] functional clocks"
    }
    dict set domain $pin [get_property [lindex $clocks 0] full_name]
  }
  return $domain
}

proc sink_class {pin} {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  return [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
}

# late arrival of the rising clock edge in a scene
proc arrival {pin scene} {
  sta::with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    fail "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return $late
}
