# Timing repair
source flow/settings.tcl
open_stage 5_stitch
read_constraints $func_sdc
free_scan_enable
check_constraints
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Buffer the ports, then fix slew, capacitance and fanout
buffer_ports
repair_design

# Repair setup and hold with the slow and fast views loaded
repair_timing -setup -setup_margin $setup_margin

# Repair setup a second time, since the first pass stops early on the flops whose Q nets the chains lengthened
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
check_supply_pins
report_clock_slack $report_dir/6_repair_slack.txt
write_db $build_dir/6_repair.odb
