# Detailed placement
source flow/settings.tcl
open_stage 6_repair
read_constraints $func_sdc
free_scan_enable

detailed_placement
optimize_mirroring
check_placement -verbose

# Repair the setup that legalization lost, and legalize the changed cells again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
remove_rebuffer_chains
check_placement -verbose
global_connect
check_supply_pins

# Report
estimate_parasitics -placement
report_clock_slack $report_dir/7_place_slack.txt
report_design_area
write_db $build_dir/7_place.odb
