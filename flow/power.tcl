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

# Core grid: Metal1 rails and vertical TopMetal1 stripes, which are the block's supply pins. Metal5 stripes over the
# rows block the rails' via stacks to TopMetal1 for about 8 um on each side (PDN-0178), so Metal5 is used only over
# the SRAMs, where there are no rails.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $stripe_width(TopMetal1) -pitch $stripe_pitch(TopMetal1) \
  -offset 6.8 -spacing [expr {$stripe_pitch(TopMetal1) / 2 - $stripe_width(TopMetal1)}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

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
