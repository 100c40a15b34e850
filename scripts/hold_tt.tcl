# hold at the typical corner on the routed design, the three modes, on wires extracted
# with the kit's nominal rules
# env: CHECK_ODB, TT_LIBERTY_FILES, SDC_FUNC, SDC_SHIFT, SDC_CAPTURE, RULES_FILE, CHECK_DIR
foreach file [concat $::env(CHECK_ODB) $::env(TT_LIBERTY_FILES) $::env(SDC_FUNC) $::env(SDC_SHIFT) $::env(SDC_CAPTURE) $::env(RULES_FILE)] {
  if {![file exists $file]} {
    puts "FAIL  no file $file"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
foreach lib $::env(TT_LIBERTY_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
read_sdc -mode capture $::env(SDC_CAPTURE)
foreach mode {func shift capture} {
  define_scene ${mode}_typical -mode $mode -liberty $::env(TT_LIBERTY_FILES)
}
set spef $::env(CHECK_DIR)/hold_tt.spef
extract_parasitics -ext_model_file $::env(RULES_FILE)
write_spef $spef
foreach mode {func shift capture} {
  read_spef -corner ${mode}_typical $spef
}

set failures 0
foreach mode {func shift capture} {
  sta::with_output_to_variable text [list report_checks -scenes ${mode}_typical -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format end]
  set worst ""
  set missed 0
  set ends 0
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      incr ends
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr missed
      }
    }
  }
  if {$ends == 0} {
    puts "FAIL  no hold check found in $mode at tt"
    exit 1
  }
  set ok [expr {$worst >= 0}]
  puts [format "%s  hold %s tt: worst slack %.3f ns over %d ends, %d missed" [expr {$ok ? "PASS" : "FAIL"}] $mode $worst $ends $missed]
  if {!$ok} {
    incr failures
  }
}
if {$failures} {
  exit 1
}
