# one corner of the routed design for the top level: parasitics, timing view,
# resolved func constraints and clock insertion
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
set liberty_files $::env(CORNER_LIBERTY)

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1

extract_parasitics -ext_model_file $::env(RULES_FILE)
set spef $out/scheldt_cal.$corner.spef
write_spef $spef

# the constraints are read again once the parasitics are in, so that the port
# budgets take their reference register from the extracted tree
read_sdc -mode func $::env(SDC_VIEW)
define_scene func -mode func -liberty $liberty_files
read_spef -corner func $spef
read_sdc -mode func $::env(SDC_VIEW)
read_spef -corner func $spef

set view $out/scheldt_cal.$corner.lib
write_timing_model -scene func -library_name scheldt_cal_$corner -cell_name scheldt_cal $view

# every view comes out stamped 25 C and 1.80 V: give it the corner's own
# conditions from the cell library, which the top's timer may check
set file [open [lindex $liberty_files 0]]
set cells [read $file]
close $file
set file [open $view]
set text [read $file]
close $file
foreach pattern {{nom_temperature : ([-0-9.]+)} {nom_voltage : ([-0-9.]+)}} {
  if {![regexp $pattern $cells -> value] || ![regexp $pattern $text]} {
    error "no [lindex $pattern 0] in the cell library or the view"
  }
  regsub $pattern $text "[lindex $pattern 0] : [expr {double($value)}]" text
}
regexp {nom_voltage : ([-0-9.]+)} $cells -> supply
regsub {voltage_map\("VPWR", [-0-9.]+\)} $text "voltage_map(\"VPWR\", [expr {double($supply)}])" text
set file [open $view w]
puts -nonewline $file $text
close $file

# clock insertion from each clock pin, by clock and sink class, with an ideal
# edge at the pin: a driving cell would add its own delay to every sink
source scripts/clock_sinks.tcl
set domain [clock_sinks]
set groups [dict create]
dict for {pin clock} $domain {
  dict lappend groups [list $clock [sink_class $pin]] [arrival $pin func]
}
set rows {}
foreach clock {clk_core clk_obs clk_ring} {
  set source [arrival [get_ports $clock] func]
  foreach class {registers macros} {
    if {![dict exists $groups [list $clock $class]]} {
      continue
    }
    set values [lmap value [dict get $groups [list $clock $class]] {expr {$value - $source}}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend rows [format "%-14s %-9s %-10s %6d %7.3f %7.3f %7.3f" $corner $clock $class [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
}
if {![dict exists $groups {clk_core registers}] || ![dict exists $groups {clk_core macros}]} {
  fail "clk_core has no register or no macro sinks at $corner"
}
set file [open $::env(INSERTION_PART) w]
puts $file [join $rows \n]
close $file
puts [join $rows \n]

# the committed constraints with their driving cells, as sign-off reads them
read_sdc -mode func $::env(SDC_FUNC)
read_spef -corner func $spef
write_sdc -mode func $out/func.$corner.resolved.sdc
