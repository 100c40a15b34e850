source flow/libraries.tcl

read_db $flow_dir/01_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# each flip-flop becomes its scan twin under the same name: the enable joins scan_en,
# the scan input waits for the stitch after global placement
set flops {}
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne ""} {
    lappend flops $inst
  }
}
set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  set twin [$db findMaster [scan_twin $old]]
  if {$twin eq "NULL"} {
    error "no scan twin for $old"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SCE] connect $scan_en
  dict incr swapped "$old -> [$twin getName]"
}
dict for {pair count} $swapped {
  puts [format "%6d  %s" $count $pair]
}
puts "[llength $flops] flip-flops swapped"

global_connect

write_db $flow_dir/02_scan_swap.odb
write_def $flow_dir/02_scan_swap.def
