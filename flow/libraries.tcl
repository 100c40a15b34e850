set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# slow corner only: the sram views are typical and derated in the constraints
set liberty_files $::env(LIBERTY_FILES)
foreach lib $liberty_files {
  read_liberty $lib
}

proc bar_cells {} {
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__clkdlybuf4s*}]
}

proc read_constraints {} {
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  define_scene func -mode func -liberty $::liberty_files
  define_scene shift -mode shift -liberty $::liberty_files
  set_mode func
  source $::platform/setRC.tcl
}

# flip-flop master to its scan twin of the same drive, or empty
proc scan_twin {master} {
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> base]} {
    return sky130_fd_sc_hd__s$base
  }
  return ""
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc dbu {um} {
  return [expr {round($um * 1000)}]
}
