# Post-route ECO pass
source flow/settings.tcl
source flow/backend.tcl
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set eco_mode $::env(ECO_MODE)
set eco_repairs $::env(ECO_REPAIRS)
set eco_tns_percent 20
set eco_slew_buffer sg13g2_buf_4
set started [clock seconds]

proc elapsed {} {
  global started
  return "[expr {[clock seconds] - $started}] s"
}

# Time the input on its own extraction
open_backend_stage $eco_input -spef $build_dir/$eco_input -constraints [expr {$eco_mode eq "func" ? $func_sdc : $shift_sdc}]
set block [ord::get_db_block]
puts "$eco_mode mode on $eco_input:"
set before [report_limits_and_slack $report_dir/10_eco_${eco_mode}_$eco_input.txt]

# Pick the repairs that have work, and pass the input through if none has
set work {}
set electrical [expr {[dict get $before slow slew] + [dict get $before slow cap] + [dict get $before fast cap] +
                      [dict get $before slow fanout]}]
if {"design" in $eco_repairs && $electrical} { lappend work design }
if {"setup" in $eco_repairs && [dict get $before slow setup_wns] < 0} { lappend work setup }
if {"hold" in $eco_repairs && [dict get $before fast hold_wns] < 0} { lappend work hold }
if {![llength $work]} {
  puts "nothing to repair among $eco_repairs, $eco_input passes through as $eco_output"
  write_db $build_dir/$eco_output.odb
  foreach corner {slow typ fast} {
    file copy -force $build_dir/$eco_input.$corner.spef $build_dir/$eco_output.$corner.spef
  }
  file copy -force $report_dir/10_eco_${eco_mode}_$eco_input.txt $report_dir/10_eco_${eco_mode}_$eco_output.txt
  set out [open $report_dir/$eco_output.txt w]
  puts $out "repairs none"
  close $out
  exit
}
puts "repairs: $work"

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

# Repair. Setup repair must not remove buffers: the incremental router reroutes the nets that repair touches only
# when the increment ends, so a removal merges two stale routes and stops with GRT-0703. It sizes only, because its
# buffering strung 61 sg13g2_buf_1 cells into u_cordic.hist_word[1] on run r09 and took setup from -0.64 to -2.11 ns.
if {"design" in $work} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
if {"setup" in $work} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_buffer_removal \
    -repair_tns $eco_tns_percent
}
if {"hold" in $work} {
  repair_timing -hold -hold_margin $hold_margin
}
puts "repair done after [elapsed]"

# Buffer each net that still breaks the slew limit right at its driver. The resizer leaves such a net alone when
# the placement estimate of its wire is below the routed one. The cell is made in the database, because
# insert_buffer crashes on this flat block.
set slow_nets {}
if {"design" in $work} {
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
}
set buffer_master [[ord::get_db] findMaster $eco_slew_buffer]
set count 0
foreach net [dict values $slow_nets] {
  set driver [$net getFirstOutput]
  set box [$driver getBBox]
  set buffer [odb::dbInst_create $block $buffer_master ${eco_output}_slew_$count]
  set output [odb::dbNet_create $block ${eco_output}_slew_net_$count]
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
global_route -end_incremental -congestion_report_file $report_dir/${eco_output}_congestion.rpt
puts "global route done after [elapsed]"

# An ECO route can stop on a pin without access (DRT-1231) of a net that was not touched. Drop that net's wires
# too and route again.
# The router writes the guides of its routes back (-save_guide_updates), so that the next pass starts from guides
# that match the routes (see flow/detail_route.tcl).
set route_args [list -output_drc $report_dir/${eco_output}_drc.rpt -output_maze $build_dir/${eco_output}_maze.log \
                  -verbose 1 -save_guide_updates]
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
set route_started [clock seconds]
route_eco
set markers [drt::detailed_route_num_drvs]
puts "routing violations after the ECO route: $markers, detailed route took [expr {[clock seconds] - $route_started}] s"

# Repair antennas that the new wires show, and route again
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  incr round
  repair_antennas_with_dividers $antenna_cell -ratio_margin $antenna_ratio_margin
  set route_started [clock seconds]
  route_eco
  set markers [drt::detailed_route_num_drvs]
  puts "routing violations after antenna repair round $round: $markers, detailed route took\
        [expr {[clock seconds] - $route_started}] s"
}
set antenna_nets [check_antennas -report_file $report_dir/${eco_output}_antennas.txt]
global_connect
check_supply_pins
set routed [design_is_routed]
if {$markers || !$routed} {
  write_db $build_dir/${eco_output}_failed.odb
  error "the ECO route left $markers violations, open nets: [expr {!$routed}]"
}
puts "routing done after [elapsed]"

# Write the database before extraction, which drops the router's patches
write_db $build_dir/$eco_output.odb

# Report on fresh extraction
extract_corners $build_dir/$eco_output
puts "$eco_mode mode on $eco_output:"
report_limits_and_slack $report_dir/10_eco_${eco_mode}_$eco_output.txt
report_clock_summary $report_dir/${eco_output}_slack.txt
report_design_area
set out [open $report_dir/$eco_output.txt w]
puts $out "repairs $work"
puts $out "new or resized cells [dict size $changed_insts]"
puts $out "buffered slow nets $count"
puts $out "rerouted nets [dict size $changed_nets]"
puts $out "antenna repair rounds $round"
puts $out "routing violations $markers"
puts $out "antenna violations $antenna_nets"
puts $out "run time [elapsed]"
close $out
puts "pass done after [elapsed]"
