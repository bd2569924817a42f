# Hand-off views
source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# Load one corner only, since with both loaded the fast view takes the slow clock-to-output
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach master $sram_masters {
  read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
}
read_db $build_dir/final.odb
read_spef -corner $corner $build_dir/final.$corner.spef

# Time the routed block with its tree, without the port drivers that the constraints add, so that no arc of the
# view counts a driving cell
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]

# Liberty timing model of this corner
write_timing_model -scene $corner -library_name cmcu_$corner -cell_name cmcu $view_dir/cmcu_$corner.lib

# Corner-independent views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/cmcu.lef
  write_verilog $view_dir/cmcu.v
  foreach sdc [list $func_sdc $shift_sdc] {
    file copy -force $sdc $view_dir/[file tail $sdc]
  }
}
