# Detailed placement
source flow/settings.tcl
open_stage 6_repair
read_constraints $func_sdc

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# Report
estimate_parasitics -placement
report_clock_slack $report_dir/7_place_slack.txt
report_design_area
write_db $build_dir/7_place.odb
