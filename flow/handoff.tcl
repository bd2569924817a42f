# Hand-off settings

# Typical corner, used by the views and reports only
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(typ) typ_1p20V_25C
set view_corners {slow typ fast}

# Forwarded clocks and the ports that count from them
set forwarded_clocks {adc_clk {mclk 2} dds_clk {mclk 4}}
set adc_ports {adc_data* adc_valid}
set dds_ports {dds_ftw*}
set dds_launch mclk_d4

# Open the final database at one corner with the constraints of a mode and the corner's SPEF. A load set after
# read_spef is timed wrongly until the SPEF is read again, so the SPEF is read after the constraints.
proc open_final {corner mode {for_models 0}} {
  global build_dir func_sdc shift_sdc
  set spef $build_dir/final.$corner.spef
  if {![file readable $spef]} {
    error "cannot read $spef"
  }
  read_liberty_corners [list $corner]
  read_db $build_dir/final.odb
  set ::clock_tree_built 1

  # For the timing models, drop the driving cells, derates and uncertainty, which the chip applies itself
  if {$for_models} {
    rename set_driving_cell sdc_set_driving_cell
    proc ::set_driving_cell {args} {}
    read_constraints [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
    set_propagated_clock [all_clocks]
    unset_timing_derate
    set_clock_uncertainty 0 [all_clocks]
    read_spef $spef
    return
  }

  # Otherwise read the SPEF ahead of the constraints too, as sign-off does, so that each port budget takes the
  # reference register that the routed clock arrivals give
  read_spef $spef
  read_constraints [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# Worst slack of the paths from a port, or to it, for one data edge; "" where there is none
proc port_slack {direction port edge side} {
  set option [expr {$direction eq "from" ? "-${edge}_from" : "-${edge}_to"}]
  set worst ""
  foreach path [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
