# the latest clk_core arrival at ss below each parent of a clock leaf of
# release 1.0's routed layout, from its extracted parasitics; the edit gives a
# parent with little headroom against the insertion limit no new load
source flow/libraries.tcl

read_db $::env(START_ODB)
set ::clock_tree_built 1
read_corner_constraints
foreach corner {slow fast} {
  foreach mode $::modes {
    read_spef -corner ${mode}_$corner $::env(START_SPEF_[string toupper $corner])
  }
}
source scripts/clock_sinks.tcl
set block [ord::get_db_block]

set latest [dict create]
dict for {pin clock} [clock_sinks] {
  if {$clock ne "clk_core"} {
    continue
  }
  set leaf [[$block findITerm [get_full_name $pin]] getNet]
  set parent ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set parent [[$input getNet] getName]
      }
    }
  }
  if {$parent eq ""} {
    continue
  }
  set value [arrival $pin func_slow]
  if {![dict exists $latest $parent] || $value > [dict get $latest $parent]} {
    dict set latest $parent $value
  }
}
if {[dict size $latest] == 0} {
  fail "no clk_core leaf with a buffered parent"
}
set handle [open $::env(FLOW_DIR)/eco_0_headroom.txt w]
dict for {parent value} $latest {
  puts $handle [list $parent $value]
}
close $handle
puts "latest arrivals below [dict size $latest] parents of clk_core leaves written"
