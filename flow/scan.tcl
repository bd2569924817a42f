# Scan flop replacement
source flow/settings.tcl
open_stage 2_floorplan
read_constraints $func_sdc

# Swap every flop for its scan twin; the chains are stitched after placement. This runs before the power grid,
# because scan_replace crashes on IHP once the grid exists.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
report_dft_config

# Hang every scan enable on the scan_en port and count the flops
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  }
  if {[string match sg13g2_df* $master]} { incr plain_flops }
}
puts "scan flops $scan_flops, plain flops $plain_flops"
if {$plain_flops} {
  error "$plain_flops flops have no scan twin"
}
write_db $build_dir/3_scan.odb
