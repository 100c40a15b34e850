# block abstract and the netlist with supply pins
set out $::env(HANDOFF_DIR)

read_db $::env(FINAL_ODB)

set lef $out/scheldt_cal.lef
write_abstract_lef -bloat_occupied_layers $lef
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $out/scheldt_cal.power.v

# The block's only met5 shapes are its supply straps, which are its pins, so the
# met5 obstruction is dropped: the top level's met5 straps can then run over the
# block and join them.
set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set section ""
set skip 0
set dropped 0
foreach line $lines {
  if {$line eq "  OBS"} {
    set section obs
  } elseif {$section eq "obs" && $line eq "  END"} {
    set section ""
    set skip 0
  } elseif {$section eq "obs" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set skip [expr {$layer eq "met5"}]
    incr dropped $skip
  }
  if {!$skip} {
    lappend kept $line
  }
}
if {$dropped != 1} {
  error "found $dropped met5 obstructions in $lef"
}
set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file
