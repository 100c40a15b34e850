proc all_scenes {} {
  set scenes {}
  foreach mode $::modes {
    foreach corner $::corners {
      lappend scenes ${mode}_$corner
    }
  }
  return $scenes
}

# worst slack of one kind in one scene, over every path group
proc scene_slack {scene kind} {
  set path [expr {$kind eq "setup" ? "max" : "min"}]
  sta::with_output_to_variable text [list report_checks -scenes $scene -path_delay $path -group_path_count 1 -format end]
  set slacks [lmap {match slack} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {set slack}]
  if {[llength $slacks] == 0} {
    error "no $kind path in $scene"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc report_slack {title} {
  foreach scene [all_scenes] {
    puts [format "%-16s %-11s setup %7.3f ns  hold %7.3f ns" $title $scene [scene_slack $scene setup] [scene_slack $scene hold]]
  }
}

# parasitics of the routed design by the kit's rules: maximum for the slow
# corner, minimum for the fast one, nominal for the typical one
proc extracted_scenes {stem} {
  set rules {slow max fast min typical nom}
  foreach corner $::corners {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
    write_spef $stem.$corner.spef
  }
  read_extracted $stem
}

proc read_extracted {stem} {
  foreach corner $::corners {
    foreach mode $::modes {
      read_spef -corner ${mode}_$corner $stem.$corner.spef
    }
  }
}

# the nets of ports held constant, such as scan_en, have no slew while the
# constant stands, so repairs and limit checks do not see them: lift it for the
# script, then read the func constraints again
proc without_constants {script} {
  set_mode func
  unset_case_analysis [all_inputs]
  set result [uplevel 1 $script]
  read_sdc -mode func $::env(SDC_FUNC)
  return $result
}
