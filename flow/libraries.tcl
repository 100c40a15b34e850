set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# slow corner, and the fast one behind the clock tree: the sram views are typical
# in both and derated in the constraints
set liberty_files $::env(LIBERTY_FILES)
set fast_liberty_files {}
if {[info exists ::env(FAST_LIBERTY_FILES)]} {
  set fast_liberty_files $::env(FAST_LIBERTY_FILES)
}
foreach lib $liberty_files {
  read_liberty $lib
}
foreach lib $fast_liberty_files {
  if {$lib ni $liberty_files} {
    read_liberty $lib
  }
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

# the three modes at the slow and the fast corner, from the clock tree on: capture
# times the paths between the trees that clk_scan clocks together
set ::modes {func shift capture}
proc read_mode_constraints {} {
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  read_sdc -mode capture $::env(SDC_CAPTURE)
}

proc read_corner_constraints {} {
  if {[llength $::fast_liberty_files] == 0} {
    error "no fast corner libraries"
  }
  read_mode_constraints
  foreach mode $::modes {
    define_scene ${mode}_slow -mode $mode -liberty $::liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $::fast_liberty_files
  }
  set_mode func
  source $::platform/setRC.tcl
  set ::corners {slow fast}
}

# the typical corner too, for hold on the routed design; its libraries are read
# before any scene is defined
proc read_typical_libraries {} {
  foreach lib $::env(TT_LIBERTY_FILES) {
    if {$lib ni [concat $::liberty_files $::fast_liberty_files]} {
      read_liberty $lib
    }
  }
}

proc add_typical_scenes {} {
  foreach mode $::modes {
    define_scene ${mode}_typical -mode $mode -liberty $::env(TT_LIBERTY_FILES)
  }
  set_mode func
  lappend ::corners typical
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
