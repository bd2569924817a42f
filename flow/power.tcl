# Power grid
source flow/settings.tcl
open_stage 3_scan

# Supply connections, cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, horizontal Metal5 stripes and vertical TopMetal1 stripes, which are the block's supply
# pins. pdngen places a stripe by its centre line, counted from the core's lower edge. Each Metal5 stripe is centred
# in a row, because one that covers a rail cuts that rail's via stacks to TopMetal1 and leaves it unconnected
# (PDN-0178).
set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set first_row [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set row_offset [ord::dbu_to_microns [expr {$first_row - [[$block getCoreArea] yMin]}]]
set metal5_width 2.0

# Ten rows from VDD stripe to VDD stripe, so that the VSS stripes between them also fall mid-row
set metal5_pitch [expr {10 * $row_height}]
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset [expr {$row_offset + $row_height / 2}] -spacing [expr {$metal5_pitch / 2 - $metal5_width}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $stripe_width(TopMetal1) -pitch $stripe_pitch(TopMetal1) \
  -offset 6.8 -spacing [expr {$stripe_pitch(TopMetal1) / 2 - $stripe_width(TopMetal1)}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM grid: the supply pins are upright Metal4 bars near the pin edge (VDD!) and over the array (VDDARRAY!),
# so run Metal5 stripes across each macro at a pitch that crosses both groups
define_pdn_grid -macro -name sram_grid -cells $sram_masters -halo $macro_halo -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch \
  -offset 2.0 -spacing [expr {$sram_stripe_pitch / 2 - $sram_stripe_width}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build_dir/4_power.odb
