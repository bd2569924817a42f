# Global routing
source flow/settings.tcl
source flow/backend.tcl
open_backend_stage 8_cts
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Check that Metal1 to Metal5 carry tracks on the cells' grid, which the platform's own tracks miss
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$grid eq "NULL"} { error "$layer_name has no tracks" }
  set x_step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set y_step [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  if {[ord::dbu_to_microns $x_step] != 0.48 || [ord::dbu_to_microns $y_step] != 0.42} {
    error "$layer_name tracks are [ord::dbu_to_microns $x_step] x [ord::dbu_to_microns $y_step] um, not 0.48 x 0.42"
  }
}

# Route the clock trunks, the clock nets that drive other clock buffers, at twice the width and spacing, so that
# their delay is low and steady and no neighbour couples onto them. The leaf nets keep the default rule, because
# they reach every register.
lassign [dict values $clock_trunk_ndr] width_factor spacing_factor
set rule_widths {}
set rule_spacings {}
foreach layer_name {Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  lappend rule_widths $layer_name [expr {$width_factor * [ord::dbu_to_microns [$layer getWidth]]}]
  lappend rule_spacings $layer_name [expr {$spacing_factor * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $rule_widths -spacing $rule_spacings
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} continue
  set buffered [lmap iterm $loads {expr {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
  if {[llength $buffered] == [llength $loads]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock_trunk rule on $trunks clock trunk nets"

# Signal layers and capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer_name adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer_name $adjustment
}

# Give each tied pin its own tie cell, and buffer scan_en, which the functional constraints hold constant so that
# the placement repair never saw its fanout. Both nets otherwise span the die with thousands of pins.
proc count_wide_nets {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 9} { incr count }
  }
  return $count
}
puts "nets with more than 8 loads: [count_wide_nets]"
foreach {cell port} [concat $tie_high $tie_low] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]
puts "nets with more than 8 loads after repair: [count_wide_nets]"

# Put a diode beside every SRAM input and beside every gate that an SRAM drives. The SRAM views carry no antenna
# values, so check_antennas cannot see the charge that their pins collect.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set inst [odb::dbInst_create $block $diode_master sram_diode_$diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  set row [ord::microns_to_dbu $row_height]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$iterm isInputSignal]} {
      set y [expr {[$pin yMin] > [$box yMin] + [$box getDY] / 2 ? [$box yMax] + $halo : [$box yMin] - $halo - $row}]
      add_diode $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [$load getInst] eq $inst} continue
      lassign [[$load getInst] getLocation] load_x load_y
      add_diode $net [expr {$load_x + [[[$load getInst] getMaster] getWidth]}] $load_y
    }
  }
}
puts "placed $diodes diodes at SRAM pins"
global_connect
detailed_placement
check_placement -verbose
check_supply_pins

# Route. A failed run leaves its database and congestion report for inspection.
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $report_dir/9_congestion.rpt -verbose} message]} {
  write_db $build_dir/9_global_route_failed.odb
  error $message
}
estimate_parasitics -global_routing
report_clock_summary $report_dir/9_global_route_before_repair.txt

# Repair slew, capacitance, setup and hold on the routed parasitics, then legalize and route the changed nets. This
# comes before the antenna repair, because the resizer refuses the parasitics that the antenna repair leaves.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "before repair: %d slew and capacitance violations, worst setup slack %.3f ns, worst hold slack %.3f ns" \
        $electrical [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
if {$electrical || $hold < $route_hold_margin * 1e-9 || $setup < 0} {
  # Leave margin on slew and capacitance: the routed wires come out longer than their estimate here, and the slow
  # corner's extraction adds 11% of RC
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
  if {$setup < 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering
  }
  if {$hold < $route_hold_margin * 1e-9} { repair_timing -hold -hold_margin $route_hold_margin }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/9_congestion_repair.rpt
}

# Repair antennas with diodes, and route the changed nets again
repair_antennas_with_dividers $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
set antenna_nets [check_antennas -report_file $report_dir/9_antennas.txt]
puts "antenna violations after global route: $antenna_nets nets"

# Make room for the diodes on the nets that they take over the fanout limit. The half of such a net's gates and
# diodes farther from the driver goes behind a buffer, and antenna repair runs again on the two smaller nets. The
# detailed router's own antenna rounds can still load a net in the same way.
proc fanout_violator_nets {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
    set pin [sta::find_pin $pin_name]
    if {$pin in {"" NULL} || [sta::sta_to_db_pin $pin] eq "NULL"} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { dict set nets [$net getId] $net }
  }
  return [dict values $nets]
}
estimate_parasitics -global_routing
set crowded {}
foreach net [fanout_violator_nets] {
  set diodes [lmap iterm [$net getITerms] {
    expr {[[[$iterm getInst] getMaster] getName] eq $antenna_cell ? [$iterm getInst] : [continue]}
  }]
  if {![llength $diodes] || [$net isDoNotTouch] || [$net getFirstOutput] eq "NULL"} continue
  lappend crowded $net
}
puts "nets over the fanout limit with antenna diodes: [llength $crowded]"
if {[llength $crowded]} {
  global_route -start_incremental
  set split 0
  foreach net $crowded {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set loads [lsort -integer -index 1 [lmap iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y
    }]]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $far {lindex $item 2}]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $far {lindex $item 3}]] / double([llength $far]))}]
    incr split
    puts "[$net getName]: [llength $loads] gates and diodes, the [llength $far] farthest behind a buffer"
    insert_buffer -buffer_cell $antenna_split_buffer \
      -load_pins [lmap item $far {sta::find_pin "[[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName]"}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name antsplit_$split \
      -net_name antsplit_net_$split
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/9_congestion_split.rpt
  repair_antennas_with_dividers $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  check_placement -verbose
  set antenna_nets [check_antennas -report_file $report_dir/9_antennas.txt]
  puts "antenna violations after the split: $antenna_nets nets"
  estimate_parasitics -global_routing
  puts "nets over the fanout limit after the split: [llength [fanout_violator_nets]]"
}
estimate_parasitics -global_routing
global_connect
check_supply_pins

# Report
report_clock_summary $report_dir/9_global_route_slack.txt
report_clock_slack $report_dir/9_global_route_clock_slack.txt
report_insertion $report_dir/9_global_route_insertion.txt
report_design_area
write_db $build_dir/9_global_route.odb
