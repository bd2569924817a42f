# Detailed placement
source flow/settings.tcl
open_stage 6_repair
read_constraints $func_sdc
free_scan_enable

detailed_placement
optimize_mirroring
check_placement -verbose

# Repair the setup that legalization lost, and legalize the changed cells again. The rebuffer chains of the
# placement repair go first, so that setup repair rebuilds only the buffering that the paths still need: removed after
# it, with no repair behind, they cost run r09 0.9 ns.
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Report
estimate_parasitics -placement
report_clock_slack $report_dir/7_place_slack.txt
report_design_area
write_db $build_dir/7_place.odb
