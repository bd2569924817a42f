# Post-route ECO
source flow/settings.tcl
source flow/backend.tcl
set eco_tns_percent 20
set eco_slew_buffer sg13g2_buf_4
open_stage 10_detail_route
set_thread_count $backend_threads
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Count the pins that break a slew, capacitance or fanout limit at one corner
proc count_violators {check corner} {
  sta::redirect_string_begin
  report_check_types -scenes $corner -$check -violators
  set text [sta::redirect_string_end]
  return [regexp -all {\(VIOLATED\)} $text]
}

# Write the limit violations and the worst and total negative slack of each corner
proc report_eco {file} {
  set out [open $file w]
  puts $out [format "%-5s %6s %6s %6s %9s %10s %8s %9s %10s %8s" corner slew cap fanout setup_wns setup_tns failing \
               hold_wns hold_tns failing]
  foreach corner {slow fast} {
    set row [list $corner]
    foreach check {max_slew max_capacitance max_fanout} {
      lappend row [count_violators $check $corner]
    }
    foreach side {max min} {
      set worst 0.0
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max 0 -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      lappend row $worst $total $failing
    }
    puts $out [format "%-5s %6d %6d %6d %9.3f %10.3f %8d %9.3f %10.3f %8d" {*}$row]
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}

# Time the routed database on its own extraction
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/10_detail_route.$corner.spef
}
puts "before the ECO:"
report_eco $report_dir/10_eco_before.txt

# Take out the filler cells, which a finished database holds
remove_fillers

# Record every cell's master and every net's pin count, to find what the repair changes
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# Nets that the repair creates or changes are estimated from their placement, while the rest keep the routed
# parasitics. Estimates from the stored guides stop the resizer (RSZ-0074).
est::set_parasitics_src placement
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer_name adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer_name $adjustment
}
global_route -start_incremental

# Repair slew, capacitance and fanout, then setup and hold
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns $eco_tns_percent
repair_timing -hold -hold_margin $hold_margin

# Buffer each net that still breaks the slew limit right at its driver. The resizer leaves such a net alone when
# the placement estimate of its wire is below the routed one. The cell is made in the database, because
# insert_buffer crashes on this flat block.
set slow_nets {}
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
  set pin [sta::find_pin $pin_name]
  if {$pin in {"" NULL} || [sta::sta_to_db_pin $pin] eq "NULL"} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getFirstOutput] eq "NULL"} continue
  dict set slow_nets [$net getName] $net
}
set buffer_master [[ord::get_db] findMaster $eco_slew_buffer]
set count 0
foreach net [dict values $slow_nets] {
  set driver [$net getFirstOutput]
  set box [$driver getBBox]
  set buffer [odb::dbInst_create $block $buffer_master eco_slew_$count]
  set output [odb::dbNet_create $block eco_slew_net_$count]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $output
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect
puts "buffered $count nets over the slew limit at their drivers"

# Find new and resized cells and the nets whose pins changed
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed_insts $name $inst
  }
}
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
    dict set changed_nets $name $net
  }
}
foreach inst [dict values $changed_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed_nets [$net getName] $net }
  }
}
puts "[dict size $changed_insts] new or resized cells, [dict size $changed_nets] changed nets"

# Legalize only the new and resized cells, with every other cell locked where it is
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the changed nets: drop their wires, route them globally, then in detail
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
destroy_wires [dict values $changed_nets]
global_route -end_incremental -congestion_report_file $report_dir/10_eco_congestion.rpt

# An ECO route can stop on a pin without access (DRT-1231) of a net that was not touched. Drop that net's wires
# too and route again.
set route_args [list -output_drc $report_dir/10_eco_drc.rpt -output_maze $build_dir/10_eco_maze.log -verbose 1]
proc route_eco {} {
  global route_args block
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} return
    if {![string match *DRT-1231* $message]} { error $message }
    set stuck {}
    foreach line [split $text "\n"] {
      if {![string match *DRT-1231* $line]} continue
      foreach word [regexp -all -inline {[^\s(),]+} $line] {
        set net [$block findNet $word]
        if {$net eq "NULL"} {
          set iterm [$block findITerm $word]
          if {$iterm ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set stuck [$net getName] $net }
      }
    }
    if {![dict size $stuck]} { error "DRT-1231 names no net: $message" }
    puts "route attempt $attempt stopped on [dict size $stuck] nets without pin access: [dict keys $stuck]"
    destroy_wires [dict values $stuck]
  }
  error "detailed route still stops on pins without access after three attempts"
}
route_eco
set markers [drt::detailed_route_num_drvs]
puts "routing violations after the ECO route: $markers"

# Repair antennas that the new wires show, and route again
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  incr round
  repair_antennas_with_dividers $antenna_cell -ratio_margin $antenna_ratio_margin
  route_eco
  set markers [drt::detailed_route_num_drvs]
  puts "routing violations after antenna repair round $round: $markers"
}
set antenna_nets [check_antennas -report_file $report_dir/10_eco_antennas.txt]
global_connect
check_supply_pins
if {$markers || ![design_is_routed]} {
  write_db $build_dir/10_eco_failed.odb
  error "the ECO route left $markers violations or open nets"
}

# Write the database before extraction, which drops the router's patches
write_db $build_dir/10_eco.odb

# Report on fresh extraction
extract_corners $build_dir/10_eco
puts "after the ECO:"
report_eco $report_dir/10_eco_after.txt
report_clock_summary $report_dir/10_eco_slack.txt
report_design_area
set out [open $report_dir/10_eco.txt w]
puts $out "new or resized cells [dict size $changed_insts]"
puts $out "rerouted nets [dict size $changed_nets]"
puts $out "routing violations $markers"
puts $out "antenna violations $antenna_nets"
close $out
