# one corner's clock insertion from the hand-off netlist and parasitics alone
set folder $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set work $::env(CHECK_DIR)
set netlist $folder/scheldt_cal.v
set spef $folder/scheldt_cal.$corner.spef
set sdc_file $folder/func.sdc
set table_file $folder/clock_insertion.txt
set tolerance 0.01

set failures 0
proc verdict {ok name text} {
  puts [format "%-4s  %-44s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

foreach file [concat [list $netlist $spef $sdc_file $table_file] $::env(CORNER_LIBERTY)] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "no file $file"
  }
}
file mkdir $work

foreach lib $::env(CORNER_LIBERTY) {
  read_liberty $lib
}
read_verilog $netlist
link_design scheldt_cal

# a net of the parasitics that the netlist lacks is only a warning of the reader
sta::with_output_to_variable messages [list read_spef $spef]
set unknown [regexp -all -line {^Warning.*} $messages]
verdict [expr {$unknown == 0}] "spef $corner against the netlist" \
  [expr {$unknown ? [lindex [split [string trim $messages] \n] 0] : "every net found"}]

# the table takes an ideal edge at each clock pin, so the driving cells are left out
set file [open $sdc_file]
set text [read $file]
close $file
set ideal $work/func_ideal.$corner.sdc
set file [open $ideal w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $file $line
  }
}
close $file
set ::clock_tree_built 1
read_sdc $ideal

proc late_arrival {pin} {
  sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

# register and macro clock pins, each with its one clock; clock gates are no sinks
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match *dlclkp* $cell]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set class [expr {[string match sky130_sram_* $cell] ? "macros" : "registers"}]
  dict lappend arrivals [list $clock $class] [late_arrival $pin]
}
set rebuilt [dict create]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock class
  set source [late_arrival [lindex [get_property [get_clocks $clock] sources] 0]]
  set values [lmap value [dict get $arrivals $key] {expr {$value - $source}}]
  dict set rebuilt $key [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# the table's rows of this corner
set file [open $table_file]
set lines [split [string trim [read $file]] \n]
close $file
if {[lrange [lindex $lines 0] 0 end] ne [list corner clock sinks count min mean max]} {
  error "$table_file has no header"
}
set listed [dict create]
foreach line [lrange $lines 1 end] {
  if {[llength $line] != 7} {
    error "unread line in $table_file: $line"
  }
  lassign $line row_corner clock class count low mean high
  if {$row_corner eq $corner} {
    dict set listed [list $clock $class] [list $count $low $mean $high]
  }
}

foreach key [lsort -unique [concat [dict keys $rebuilt] [dict keys $listed]]] {
  set name "insertion $corner $key"
  if {![dict exists $listed $key] || ![dict exists $rebuilt $key]} {
    verdict 0 $name [expr {[dict exists $listed $key] ? "not rebuilt" : "not in the table"}]
    continue
  }
  lassign [dict get $rebuilt $key] count low mean high
  set off 0.0
  foreach value [list $low $mean $high] want [lrange [dict get $listed $key] 1 3] {
    set off [expr {max($off, abs($value - $want) / abs($want))}]
  }
  verdict [expr {$count == [lindex [dict get $listed $key] 0] && $off <= $tolerance}] $name \
    [format "%d sinks, %.3f %.3f %.3f ns, %.2f%% from the table (%s)" $count $low $mean $high \
      [expr {100 * $off}] [join [dict get $listed $key]]]
}

if {$failures} {
  puts "insertion $corner: $failures checks failed"
  exit 1
}
puts "insertion $corner: all checks pass"
