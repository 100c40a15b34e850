# clock insertion by branch (tap or clock gate, twins apart) at the slow corner,
# on a routed design with its parasitics
# env: CHECK_ODB, SPEF_SLOW, SPEF_FAST
source flow/libraries.tcl
source scripts/clock_sinks.tcl
source flow/clock_eco/branches.tcl

if {![file exists $::env(CHECK_ODB)]} {
  fail "no database $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_corner_constraints
foreach corner {slow fast} {
  set spef $::env(SPEF_[string toupper $corner])
  if {![file exists $spef]} {
    fail "no parasitics $spef"
  }
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $spef
  }
}

set sinks [sink_branches [clock_sinks]]
set table [branch_table $sinks func_slow]
if {[dict size $table] == 0} {
  fail "no clock branches"
}
print_branches "insertion by branch, func slow" $table
