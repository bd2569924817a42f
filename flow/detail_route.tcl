# Detailed routing
source flow/settings.tcl
source flow/backend.tcl
open_backend_stage 9_global_route
set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "9_global_route holds no global routes"
}

proc count_markers {file} {
  set count 0
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $in
  return $count
}

# Route
set_routing_layers -signal $signal_layers -clock $clock_layers
# The router writes the guides of the routes it made back to the database (-save_guide_updates). Without them the
# stored guides stay those of global routing while the routes differ, and the ECO's incremental route reroutes clock
# nets that no repair touched (135 clock nets of trial r10u changed in the functional pass) and stopped the shift-mode
# pass of run r09 with DRT-0206 on 15 such nets. Stale guides are the suspected cause; run r12 is the test.
set route_args [list -output_drc $report_dir/10_route_drc.rpt -output_maze $build_dir/10_maze.log -verbose 1 \
                  -save_guide_updates]
detailed_route {*}$route_args
set markers [count_markers $report_dir/10_route_drc.rpt]
puts "routing violations after detailed route: $markers"

# Repair antennas that the routed wires show, and route again
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  incr round
  repair_antennas_with_dividers $antenna_cell -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_args
  set markers [count_markers $report_dir/10_route_drc.rpt]
  puts "routing violations after antenna repair round $round: $markers"
}
set antenna_nets [check_antennas -report_file $report_dir/10_antennas.txt]
global_connect
check_supply_pins
if {![design_is_routed]} {
  error "some nets are not routed"
}

# Write the routed database before extraction, which drops the router's patches
write_db $build_dir/10_detail_route.odb

# Report, on extracted parasitics at the slow and fast corners
extract_corners $build_dir/10_detail_route
report_clock_summary $report_dir/10_detail_route_slack.txt
report_insertion $report_dir/10_detail_route_insertion.txt
report_design_area
set out [open $report_dir/10_detail_route.txt w]
puts $out "routing violations $markers"
puts $out "antenna violations $antenna_nets"
close $out
