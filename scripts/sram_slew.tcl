# worst slew at each class of sram input pin at one corner, for the run record;
# the limit itself is judged by the sign-off run from the views
# env: CHECK_ODB, CORNER, CORNER_LIBERTY, CORNER_SPEF, SDC_FUNC
foreach file [concat $::env(CHECK_ODB) $::env(CORNER_LIBERTY) $::env(CORNER_SPEF) $::env(SDC_FUNC)] {
  if {![file exists $file]} {
    puts "FAIL  no file $file"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
foreach lib $::env(CORNER_LIBERTY) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(CORNER_SPEF)

set macros [get_cells -hierarchical *u_macro]
if {[llength $macros] != 8} {
  puts "FAIL  [llength $macros] sram macros found, not 8"
  exit 1
}
set worst {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    regsub {\[.*} [get_property $pin lib_pin_name] {} class
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {![dict exists $worst $class] || $slew > [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slew [get_full_name $pin]]
    }
  }
}
foreach class {addr0 din0 wmask0 csb0 web0 clk0 addr1 csb1 clk1} {
  if {![dict exists $worst $class]} {
    puts "FAIL  no sram input $class"
    exit 1
  }
  lassign [dict get $worst $class] slew pin
  puts [format "%-3s %-7s %.3f ns  %s" $::env(CORNER) $class $slew $pin]
}
