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

# Repair setup once more by sizing alone. Buffers that setup repair inserts land on top of each other, and
# legalization spreads them over the wires they were meant to shorten, which cost up to 1 ns in trial r10t.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffering
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Report
estimate_parasitics -placement
report_clock_slack $report_dir/7_place_slack.txt
report_design_area
write_db $build_dir/7_place.odb
