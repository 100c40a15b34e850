source flow/libraries.tcl

read_verilog $::env(NETLIST)
link_design scheldt_cal
bar_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "area after scan swap: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# core at 46% and 1.6:1, in whole rows and sites
set utilization 0.46
set aspect 1.6
set site_width 0.46
set row_height 2.72
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]

# srams route best with their top edge 0.8 um above a multiple of 6.9 um: the south
# margin, in whole rows, puts the small macros of the south row there and the row
# count the north row
set grid 6.9
set above 0.8
set small_height [um [[$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8] getHeight]]
proc grid_error {y} {
  set offset [expr {fmod($y - $::above + 100 * $::grid, $::grid)}]
  return [expr {min($offset, $::grid - $offset)}]
}
set margin_south 0
for {set k 11} {$k <= 18} {incr k} {
  set y [expr {$k * $row_height}]
  if {$margin_south == 0 || [grid_error [expr {$y + $small_height}]] < [grid_error [expr {$margin_south + $small_height}]]} {
    set margin_south $y
  }
}
set rows [expr {round($height / $row_height)}]
set best_rows $rows
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
  set n [expr {$rows + $step}]
  if {[grid_error [expr {$margin_south + $n * $row_height}]] < [grid_error [expr {$margin_south + $best_rows * $row_height}]] - 0.1} {
    set best_rows $n
  }
}
set core_height [expr {$best_rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]

set margin_north 40.8
set margin_west 20.24
set margin_east 20.24
set die_x1 [expr {$margin_west + $core_width + $margin_east}]
set die_y1 [expr {$margin_south + $core_height + $margin_north}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $margin_west $margin_south [expr {$die_x1 - $margin_east}] [expr {$die_y1 - $margin_north}]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
if {abs($core_y0 - $margin_south) > 0.001 || abs($core_y1 - $core_y0 - $core_height) > 0.001} {
  error "core rows moved from the planned grid"
}
source $platform/make_tracks.tcl
puts [format "core %.2f x %.2f um, %d rows, aspect %.3f, utilization %.2f%%" \
  $core_width $core_height $best_rows [expr {$core_width / $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros by master and name
proc find_macro {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

set large sky130_sram_2kbyte_1rw1r_32x512_8
set small sky130_sram_1kbyte_1rw1r_32x256_8
set sep {[./]}
set ts [find_macro $small "^u_trim_state${sep}u_macro\$"]
set gr [find_macro $small "^u_gradient${sep}u_macro\$"]
set cb0 [find_macro $large "^u_capture_b0${sep}u_macro\$"]
set cb1 [find_macro $large "^u_capture_b1${sep}u_macro\$"]
set rd0 [find_macro $small "^u_ref_delay${sep}u_ref_even${sep}u_macro\$"]
set rd1 [find_macro $small "^u_ref_delay${sep}u_ref_odd${sep}u_macro\$"]
set ca0 [find_macro $large "^u_capture_a0${sep}u_macro\$"]
set ca1 [find_macro $large "^u_capture_a1${sep}u_macro\$"]

# two rows: the read ports (port 1, north edge of the lef) face the middle band
set west_margin 150
set spacing 60
set small_width [um [[$ts getMaster] getWidth]]
set large_width [um [[$cb0 getMaster] getWidth]]
set large_height [um [[$cb0 getMaster] getHeight]]
set x_west [expr {$core_x0 + $west_margin}]
set x_second [expr {ceil(($x_west + $small_width + $spacing) / $site_width) * $site_width}]
set x_last [expr {$core_x1 - $large_width}]
set x_third [expr {floor(($x_last - $spacing - $large_width) / $site_width) * $site_width}]
set channel [expr {$x_third - $x_second - $small_width}]
if {$channel < $spacing} {
  error [format "macro rows do not fit: %.1f um between the groups" $channel]
}
puts [format "channel between the macro groups: %.1f um" $channel]

# the large macros of the south row are raised by less than a row to put their top
# edge on the routing grid as well
set raise [expr {fmod($above - $core_y0 - $large_height + 100 * $grid, $grid)}]
set raise [expr {round($raise / 0.34) * 0.34}]
if {$raise >= $row_height} {
  set raise [expr {$raise - $grid}]
}
if {$raise < 0} {
  set raise 0
}

place_macro -macro_name [$ts getName] -location [list $x_west [expr {$core_y1 - $small_height}]] -orientation MX -exact
place_macro -macro_name [$gr getName] -location [list $x_second [expr {$core_y1 - $small_height}]] -orientation MX -exact
place_macro -macro_name [$cb0 getName] -location [list $x_third [expr {$core_y1 - $large_height}]] -orientation MX -exact
place_macro -macro_name [$cb1 getName] -location [list $x_last [expr {$core_y1 - $large_height}]] -orientation MX -exact
place_macro -macro_name [$rd0 getName] -location [list $x_west $core_y0] -orientation R0 -exact
place_macro -macro_name [$rd1 getName] -location [list $x_second $core_y0] -orientation R0 -exact
place_macro -macro_name [$ca0 getName] -location [list $x_third [expr {$core_y0 + $raise}]] -orientation R0 -exact
place_macro -macro_name [$ca1 getName] -location [list $x_last [expr {$core_y0 + $raise}]] -orientation R0 -exact

set macros [list $ts $gr $cb0 $cb1 $rd0 $rd1 $ca0 $ca1]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-3s x %8.2f..%8.2f y %8.2f..%8.2f top %% 6.9 = %.2f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] [expr {fmod([um [$box yMax]], $grid)}]]
}

# macros inside the core, on the manufacturing grid and apart
set grid_dbu [expr {round([[$db getTech] getManufacturingGrid])}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid_dbu || [$box yMin] % $grid_dbu} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    set dx [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax])}]
    set dy [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
    if {$dx < [dbu $spacing] && $dy < [dbu $spacing]} {
      error "[$inst getName] and [$other getName] are closer than $spacing um"
    }
  }
}

# keep-outs: rows cut by the halo, and soft blockages in the narrow channels
set halo 10
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [dbu $halo], [$core xMin])}] [expr {max([$box yMin] - [dbu $halo], [$core yMin])}] \
    [expr {min([$box xMax] + [dbu $halo], [$core xMax])}] [expr {min([$box yMax] + [dbu $halo], [$core yMax])}]
}
foreach {left right} [list $ts $gr $cb0 $cb1 $rd0 $rd1 $ca0 $ca1] {
  set lbox [$left getBBox]
  set rbox [$right getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$lbox xMax] + [dbu $halo]}] [expr {min([$lbox yMin], [$rbox yMin])}] \
    [expr {[$rbox xMin] - [dbu $halo]}] [expr {max([$lbox yMax], [$rbox yMax])}]]
  $blockage setSoft
}

# pins
proc pin_row {names edge from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set at [expr {$from + $index * $step}]
    incr index
    switch $edge {
      west {
        set y [expr {round(($at - 0.34) / 0.68) * 0.68 + 0.34}]
        place_pin -pin_name $name -layer met3 -location [list 0.4 $y] -pin_size {0.8 0.3}
      }
      south {
        set x [expr {round(($at - 0.23) / 0.46) * 0.46 + 0.23}]
        place_pin -pin_name $name -layer met2 -location [list $x 0.4] -pin_size {0.28 0.8}
      }
      north {
        set x [expr {round(($at - 0.23) / 0.46) * 0.46 + 0.23}]
        place_pin -pin_name $name -layer met2 -location [list $x [expr {$::die_y1 - 0.4}]] -pin_size {0.28 0.8}
      }
    }
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set middle [expr {($core_y0 + $core_y1) / 2}]
pin_row [concat ref_valid [bus ref_data 40]] west [expr {$core_y0 + 20}] [expr {$middle - 60}]
pin_row rst_core_n west [expr {$middle - 20}] [expr {$middle - 20}]
pin_row clk_core west $middle $middle
pin_row [bus dither_chip 126] west [expr {$middle + 20}] [expr {$core_y1 - 300}]
pin_row [concat trim_valid trim_ready [bus trim_data 26]] west [expr {$core_y1 - 280}] [expr {$core_y1 - 20}]

# obs and test pins over the channel between the macro groups
set channel_x0 [expr {$x_second + $small_width + 20}]
set channel_x1 [expr {$x_third - 20}]
pin_row [concat clk_obs rst_obs_n obs_valid [bus obs_data 24]] south $channel_x0 $channel_x1
pin_row [concat clk_ring rst_ring_n ring_data_in ring_frame_in ring_data_out ring_frame_out \
  clk_scan test_mode scan_en [bus scan_in 8] [bus scan_out 8]] north $channel_x0 $channel_x1

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo

# root clock cells beside their pins, on free sites between the taps
# a row that holds a fixed cell before tapcell is not cut at the macros
proc place_beside {pattern x y} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  set inst [lindex $found 0]
  set width [[$inst getMaster] getWidth]
  set x [dbu [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]]
  set y [dbu [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}]]
  set row ""
  foreach candidate [$::block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "no row at [um $x] [um $y] for [$inst getName]"
  }
  if {![dict exists $::row_cells $y]} {
    dict set ::row_cells $y {}
  }
  set step [dbu $::site_width]
  for {set tries 0} {$tries < 100} {incr tries} {
    set free 1
    foreach other [dict get $::row_cells $y] {
      lassign $other left right
      if {$x < $right && $x + $width > $left} {
        set free 0
      }
    }
    if {$free} {
      break
    }
    incr x $step
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::row_cells $y [list $x [expr {$x + $width}]]
}

proc pin_center {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
lassign [pin_center clk_core] x y
place_beside {^u_core_clock_mux[./]u_cell$} [expr {$core_x0 + 4}] $y
lassign [pin_center clk_obs] x y
place_beside {^u_obs_clock_mux[./]u_cell$} $x [expr {$core_y0 + 4 * $row_height}]
lassign [pin_center clk_ring] x y
place_beside {^u_ring_clock_mux[./]u_cell$} $x [expr {$core_y1 - 5 * $row_height}]
lassign [pin_center clk_scan] x y
set stages 0
foreach inst [$block getInsts] {
  if {[regexp {^u_scan_delay[./]g_stage\[[0-9]+\][./]u_stage$} [string map {\\ ""} [$inst getName]]]} {
    incr stages
  }
}
for {set stage 0} {$stage < $stages} {incr stage} {
  place_beside [format {^u_scan_delay[./]g_stage\[%d\][./]u_stage$} $stage] [expr {$x + 6 * $stage}] [expr {$core_y1 - 6 * $row_height}]
}


# power grid
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo 2 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VPWR -floorplanning
check_power_grid -net VGND -floorplanning

set_routing_layers -signal met1-met4

# settings as the tool holds them, for the floorplan check
set tech [$db getTech]
set settings [open $flow_dir/01_floorplan.settings w]
puts $settings "signal_layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
close $settings

write_db $flow_dir/01_floorplan.odb
write_def $flow_dir/01_floorplan.def
