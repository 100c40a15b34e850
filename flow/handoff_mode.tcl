# resolved constraints of one test mode at one corner, on the parasitics that the
# view step wrote
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(HANDOFF_DIR)
set liberty_files $::env(CORNER_LIBERTY)

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
set spef $out/scheldt_cal.$corner.spef

read_sdc -mode $mode $::env(SDC_MODE)
define_scene $mode -mode $mode -liberty $liberty_files
read_spef -corner $mode $spef
read_sdc -mode $mode $::env(SDC_MODE)
read_spef -corner $mode $spef
write_sdc -mode $mode $out/$mode.$corner.resolved.sdc
