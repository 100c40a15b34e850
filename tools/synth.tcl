set out $env(SYNTH_DIR)
file mkdir $out
set_thread_count $env(THREADS)

# libraries, slow corner first and macros last
read_liberty $env(SLOW_LIB)
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF) $env(SC_LEF) {*}$env(MACRO_LEFS)
flow_source $env(PLATFORM_DIR)/setRC.tcl

# Scan flops are kept out because the flow swaps every flop for its scan twin
# after the floorplan. Delay cells are left to hold repair and clock buffers.
set_dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdlclkp* sky130_fd_sc_hd__dlclkp*
}

# sources
set includes {}
foreach dir $env(RTL_INC) {
    lappend includes -include $dir
}
read_rtl -top scheldt_cal -parameter LANES=$env(LANES) {*}$includes {*}$env(RTL_FILES)

# registers as written, so that the netlist pairs with the RTL bit for bit
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_obs_n rst_ring_n}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Instantiated cells (clock gates, clock muxes, the scan clock delay) stay as
# placed, an always-enabled clock gate included.
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell liberty_cell] ne ""} {
        set_dont_touch $cell
    }
}

# Each lane group reads its own copy of the broadcast sample. Flat synthesis
# would join these equal registers into one that drives the whole array.
set_dont_touch [get_cells u_broadcast]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 3000 -format full > $out/setup_paths.txt
write_register_record -flat $out/registers.tsv
write_netlist $out/scheldt_cal.v

# figures, with logic cells counted as sign-off counts them: buffers and ties aside
set figures [dict create logic_cells 0 buffers 0 ties 0 macros 0 cell_area_um2 0.0 macro_area_um2 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell liberty_cell]
    if {[get_property $cell is_macro]} {
        dict incr figures macros
        dict set figures macro_area_um2 [expr {[dict get $figures macro_area_um2] + [get_property $cell area]}]
        continue
    }
    dict set figures cell_area_um2 [expr {[dict get $figures cell_area_um2] + [get_property $cell area]}]
    if {[get_property $master is_buffer]} {
        dict incr figures buffers
    } elseif {![llength [get_lib_pins -quiet -of_objects $master -filter "direction == input"]]} {
        dict incr figures ties
    } else {
        dict incr figures logic_cells
    }
}
dict set figures registers 0
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        dict incr figures registers
    }
}
dict set figures lanes $env(LANES)
set file [open $out/figures.txt w]
dict for {name value} $figures {
    puts $file "$name $value"
}
close $file
