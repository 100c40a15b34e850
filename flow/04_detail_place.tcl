source flow/libraries.tcl

read_db $flow_dir/03_global_place.odb
read_constraints
bar_cells

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# scan_en and test_mode are constants in both modes, so their nets are buffered
# only when asked
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# slack by mode at the slow corner
proc mode_slack {mode report} {
  report_checks -scenes $mode -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end > $report
  set worst ""
  set tns 0.0
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
      }
    }
  }
  close $handle
  if {$worst eq ""} {
    error "no timed path in $mode"
  }
  return [list $worst $tns]
}

estimate_parasitics -placement
foreach mode {func shift} {
  lassign [mode_slack $mode $flow_dir/04_detail_place_${mode}_endpoints.rpt] worst tns
  puts [format "%s: worst slack %.3f ns, tns %.3f ns" $mode $worst $tns]
  report_checks -scenes $mode -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    > $flow_dir/04_detail_place_${mode}_paths.rpt
}
report_design_area

write_db $flow_dir/04_detail_place.odb
write_def $flow_dir/04_detail_place.def
write_verilog $flow_dir/04_detail_place.v
