set pads 0
set pad_cells {}

proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [um [$box xCenter]] [um [$box yCenter]]]
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [center $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# a clock cell at x y, its output on a net of its own
proc clock_cell {master name x y {output X}} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm $output] connect $net
  return $inst
}

proc drive {inst iterms {output X}} {
  set net [[$inst findITerm $output] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# late arrival of the rising clock edge at a pin
proc arrival {pin scene} {
  sta::with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

# the sinks below a driver, through the buffers of the tree
proc leaves {inst output} {
  set found {}
  foreach iterm [loads [[$inst findITerm $output] getNet]] {
    set load [$iterm getInst]
    if {[regexp {clkbuf|clkinv} [[$load getMaster] getName]]} {
      lappend found {*}[leaves $load [expr {[$load findITerm X] ne "NULL" ? "X" : "Y"}]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc latest {driver} {
  set output [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
  set sinks [leaves $driver $output]
  set step [expr {max(1, [llength $sinks] / 25)}]
  set worst 0.0
  for {set i 0} {$i < [llength $sinks]} {incr i $step} {
    set iterm [lindex $sinks $i]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [arrival $pin func_slow])}]
  }
  return $worst
}

# pad buffers in front of a clock pin, placed beside its cell
proc pad_before {iterm count {prefix clock_pad}} {
  lassign [center $iterm] x y
  for {set i 0} {$i < $count} {incr i} {
    set pad [clock_cell sky130_fd_sc_hd__clkbuf_4 ${prefix}_[incr ::pads] $x $y]
    [$pad findITerm A] connect [$iterm getNet]
    drive $pad [list $iterm]
    lappend ::pad_cells $pad
  }
}

# mean late arrival over a sample of sinks
proc mean_arrival {iterms scene} {
  set step [expr {max(1, [llength $iterms] / 50)}]
  set sum 0.0
  set count 0
  for {set i 0} {$i < [llength $iterms]} {incr i $step} {
    set iterm [lindex $iterms $i]
    set sum [expr {$sum + [arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $scene]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# the input of each clk_core tap and clock gate, with the latest arrival below it
# at the slow corner, and each macro clock pin with its own
proc driver_latencies {drivers} {
  return [lmap driver $drivers {list [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]] [latest $driver]}]
}

proc macro_latencies {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^clk[0-9]+$} $pin]} {
        lappend found [list $iterm [arrival [get_pins "[$inst getName]/$pin"] func_slow]]
      }
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
