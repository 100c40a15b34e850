# resolved shift constraints of one corner, on the parasitics that the view step wrote
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
set liberty_files $::env(CORNER_LIBERTY)

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
set spef $out/scheldt_cal.$corner.spef

read_sdc -mode shift $::env(SDC_SHIFT)
define_scene shift -mode shift -liberty $liberty_files
read_spef -corner shift $spef
read_sdc -mode shift $::env(SDC_SHIFT)
read_spef -corner shift $spef
write_sdc -mode shift $out/shift.$corner.resolved.sdc
