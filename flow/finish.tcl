# Finish
source flow/settings.tcl
source flow/backend.tcl
open_backend_stage 10_eco

# Fill the rows with filler cells alone. Decap cells placed after routing break the kit's Metal1 spacing.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins

# Stop on a net that shares its name with an instance, which no Verilog netlist can hold
set instance_names {}
foreach inst [[ord::get_db_block] getInsts] { dict set instance_names [$inst getName] 1 }
foreach net [[ord::get_db_block] getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    error "net [$net getName] has the name of an instance"
  }
}

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# Extract at the slow and fast corners and write a SPEF for each
extract_corners $build_dir/final

# Report
report_clock_summary $report_dir/11_finish_slack.txt
report_clock_slack $report_dir/11_finish_clock_slack.txt
report_insertion $report_dir/11_finish_insertion.txt
report_design_area
