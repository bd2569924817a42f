# Global placement
source flow/settings.tcl
open_stage 4_power
read_constraints $func_sdc

# Place without timing: timing-driven placement fails on IHP once scan flops are in
global_placement -density $place_density -pad_left 1 -pad_right 1
write_db $build_dir/5_global_place.odb
