# Floorplan
source flow/settings.tcl
set_thread_count $max_threads

# Read the netlist
read_views
read_verilog $build_dir/1_synth.v
link_design $design
set_layer_rc_from_platform
read_constraints $func_sdc

# Outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# Tracks on the cells' grid, with the kit's pitches above Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the SRAMs by their masters
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set south_span [list [expr {$core_width / 2 - $south_half_span}] [expr {$core_width / 2 + $south_half_span}]]
set side_span [list [expr {$core_height / 2 - $side_half_span}] [expr {$core_height / 2 + $side_half_span}]]
set kram {}
set hist {}
set log {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch $master {
    RM_IHPSG13_2P_256x32_c2_bm_bist {
      if {[string match *u_kram_a* $name]} { dict set kram a $inst }
      if {[string match *u_kram_b* $name]} { dict set kram b $inst }
    }
    RM_IHPSG13_1P_512x32_c2_bm_bist {
      if {![regexp {.*\[(\d+)\\?\]} $name -> channel]} {
        error "no channel index in $name"
      }
      lappend hist [list $channel $inst]
    }
    RM_IHPSG13_1P_512x64_c2_bm_bist {
      lappend log $inst
    }
  }
}
set hist [lsort -integer -index 0 $hist]
if {[dict size $kram] != 2 || [llength $log] != 1 || [llength $hist] < 3} {
  error "expected u_kram_a, u_kram_b, u_log and 3 to 5 history SRAMs, found [dict size $kram], [llength $log], [llength $hist]"
}

# Place a macro at a core-relative corner, snapped to the site and row grid, and return its x
proc place_on_grid {inst x y orientation {round floor}} {
  global core_x core_y site_width row_height
  set sites [expr {$x / $site_width}]
  set sites [expr {$round eq "ceil" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  set x [expr {$core_x + $sites * $site_width}]
  set y [expr {$core_y + floor($y / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "placed %-40s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
  return [expr {$x - $core_x}]
}

proc width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# Steering log in the north-east corner, pins down
set log [lindex $log 0]
set log_x [place_on_grid $log [expr {$core_width - [width $log]}] [expr {$core_height - [height $log]}] R0]

# Kalman RAMs at the north centre, facing each other across a band that holds the whole Kalman unit at the
# placement density, with the placer's padding of one site each side of a cell, between the two halos
set kram_a [dict get $kram a]
set kram_b [dict get $kram b]
set kram_x [expr {$log_x - $macro_channel - [width $kram_a]}]
set kram_a_y [expr {floor(($core_height - [height $kram_a]) / $row_height) * $row_height}]
set kalman_area [expr {$kalman_cell_area + $kalman_cells * 2 * $site_width * $row_height}]
set kalman_band [expr {ceil(($kalman_area / $place_density / [width $kram_a] + 2 * $macro_halo) / $row_height) * $row_height}]
puts [format "Kalman band %.2f um high for %.0f um2 of padded cells" $kalman_band $kalman_area]
place_on_grid $kram_a $kram_x $kram_a_y R0
place_on_grid $kram_b $kram_x [expr {$kram_a_y - $kalman_band - [height $kram_b]}] MX

# History RAMs along the south edge, pins up, channels 0 and 1 west and the rest east of the ADC pins
set west [lrange $hist 0 1]
set east [lrange $hist 2 end]
set west_x 0.0
foreach entry $west {
  lassign $entry channel inst
  set west_x [place_on_grid $inst $west_x 0.0 MX ceil]
  set west_x [expr {$west_x + [width $inst] + $macro_channel}]
}
set east_x [expr {$core_width - ([llength $east] - 1) * $macro_channel - [llength $east] * $site_width}]
foreach entry $east {
  set east_x [expr {$east_x - [width [lindex $entry 1]]}]
}
set first_east_x $east_x
foreach entry $east {
  lassign $entry channel inst
  set east_x [place_on_grid $inst $east_x 0.0 MX ceil]
  set east_x [expr {$east_x + [width $inst] + $macro_channel}]
}
if {$west_x - $macro_channel > [lindex $south_span 0] || $first_east_x < [lindex $south_span 1]} {
  error "history SRAMs reach into the ADC and mclk pin region"
}

# Keep cells out of a halo around each macro, and cut the rows under it
foreach inst [concat [dict values $kram] $log [lmap entry $hist {lindex $entry 1}]] {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins by side: AHB north-west, ADC, clock, reset and scan south centre, bus west and east
set ahb_pins {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}
set south_pins {mclk mrst_n adc_data* adc_valid adc_clk test_mode scan_en scan_in* scan_out*}
set west_pins {bb_in*}
set east_pins {bb_out* dds_ftw* dds_clk}
proc span {side range offset} {
  lassign $range low high
  return "$side:[expr {$offset + $low}]-[expr {$offset + $high}]"
}
set_io_pin_constraint -pin_names [get_ports $ahb_pins] -region [span top $ahb_span $core_x]
set_io_pin_constraint -pin_names [get_ports $south_pins] -region [span bottom $south_span $core_x]
set_io_pin_constraint -pin_names [get_ports $west_pins] -region [span left $side_span $core_y]
set_io_pin_constraint -pin_names [get_ports $east_pins] -region [span right $side_span $core_y]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Stop on a macro outside the core, off the grid or closer than a channel to another
set macros [concat [dict values $kram] $log [lmap entry $hist {lindex $entry 1}]]
set spacing [ord::microns_to_dbu $macro_channel]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [ord::microns_to_dbu $site_width] || ([$box yMin] - [$core yMin]) % [ord::microns_to_dbu $row_height]} {
    error "[$inst getName] is off the placement grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] + $spacing - 1 && [$next xMin] < [$box xMax] + $spacing - 1 &&
        [$box yMin] < [$next yMax] + $spacing - 1 && [$next yMin] < [$box yMax] + $spacing - 1} {
      error "[$inst getName] and [$other getName] are closer than a channel"
    }
  }
}

write_db $build_dir/2_floorplan.odb
