# worst slack of one kind in one scene
proc scene_slack {scene kind} {
  set path [expr {$kind eq "setup" ? "max" : "min"}]
  sta::with_output_to_variable text [list report_checks -scenes $scene -path_delay $path -group_path_count 1 -format end]
  if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "no $kind path in $scene"
  }
  return $slack
}

proc report_slack {title} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "%-16s %-11s setup %7.3f ns  hold %7.3f ns" $title $scene [scene_slack $scene setup] [scene_slack $scene hold]]
  }
}

# parasitics of the routed design: the slow corner with the kit's maximum rules,
# the fast one with its minimum rules
proc extracted_scenes {stem} {
  foreach corner {slow fast} rules {max min} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $stem.$corner.spef
  }
  read_extracted $stem
}

proc read_extracted {stem} {
  foreach corner {slow fast} {
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $stem.$corner.spef
    }
  }
}
