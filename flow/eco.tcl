# Post-route ECO pass
source flow/settings.tcl
source flow/backend.tcl
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set eco_mode $::env(ECO_MODE)
set eco_repairs $::env(ECO_REPAIRS)
# Optional, for a pass run by hand: nets whose wires are dropped and routed again whole, and input ports that get a
# buffer between the port and the logic
set eco_reroute_nets [expr {[info exists ::env(ECO_REROUTE_NETS)] ? $::env(ECO_REROUTE_NETS) : ""}]
set eco_port_buffers [expr {[info exists ::env(ECO_PORT_BUFFERS)] ? $::env(ECO_PORT_BUFFERS) : ""}]
# A mending pass (see mk/backend.mk): ECO_REROUTE_FILE names a file of nets to route again whole, as a pass writes
# them when its extraction finds them open; ECO_RECORD names the pass's record; ECO_STOP_ON_OPEN=1 makes an open net
# that the extraction still finds an error.
if {[info exists ::env(ECO_REROUTE_FILE)] && $::env(ECO_REROUTE_FILE) ne ""} {
  set in [open $::env(ECO_REROUTE_FILE)]
  lappend eco_reroute_nets {*}[split [string trim [read $in]]]
  close $in
}
# A mending pass with no net listed ends before it reads the database
if {[info exists ::env(ECO_REROUTE_FILE)] && $::env(ECO_REROUTE_FILE) ne "" && ![llength $eco_reroute_nets] &&
    $eco_repairs eq "" && ![llength $eco_port_buffers] && $eco_input eq $eco_output} {
  puts "no net to route again and nothing to repair: $eco_output stays as it is"
  exit
}
set eco_record [expr {[info exists ::env(ECO_RECORD)] && $::env(ECO_RECORD) ne "" ? $::env(ECO_RECORD) : $eco_output}]
set eco_stop_on_open [expr {[info exists ::env(ECO_STOP_ON_OPEN)] && $::env(ECO_STOP_ON_OPEN) eq "1"}]
# Share of the endpoints inside the setup margin that setup repair works on. At 20% the repair of run r18's passes
# spent itself on phasemeter comb endpoints whose nets the same pass's fanout buffers had just put on placement
# estimates (-0.28 and -0.71 ns there, +0.72 ns on the extraction), and left the routed worst endpoint at +0.02 ns.
set eco_tns_percent 100
# Data pins inside the setup margin whose edge is slower than this get a buffer beside their net's driver
set eco_setup_slew_limit 0.300
set eco_slew_buffer sg13g2_buf_4
# Register clock pins over the clock slew limit get a buffer of their own beside the register. Sign-off holds clock
# pins to 150 ps at the typical corner; the pass reads slews at the slow corner, where they are higher (run r12:
# 175 ps typical, 210 ps slow on u_kalman.pc_q[3], whose clock comes over 350 um of leaf wire), so the same figure
# there leaves margin.
set eco_clock_slew_limit 0.150
set eco_clock_buffer sg13g2_buf_4
# Hold margin of the ECO's hold repair. The ECO route changes clock wires next to the nets it reroutes, and on run
# r12's functional pass this moved the launch clock of mclk to mclk_d4 crossings by up to 0.10 ns at the fast corner
# (u_cdc.dds_nominal[35] to u_ensemble.nominal_q[35], +0.035 ns before the pass, -0.049 ns after), so the repair
# leaves that much room.
set eco_hold_margin 0.10
# Rounds of routing again, whole, the clock nets that the pass's routes changed without being given them
set clock_refresh_rounds 2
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

# Register clock pins, SRAM clock pins left out, whose slew at the slow corner is over the clock slew limit
proc slow_clock_pins {} {
  global eco_clock_slew_limit
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    if {[get_property $pin slew_max_rise] > $eco_clock_slew_limit ||
        [get_property $pin slew_max_fall] > $eco_clock_slew_limit} {
      dict set pins [get_full_name $pin] [sta::sta_to_db_pin $pin]
    }
  }
  return $pins
}
set clock_pins [expr {"design" in $eco_repairs ? [slow_clock_pins] : {}}]
puts "[dict size $clock_pins] register clock pins over [expr {$eco_clock_slew_limit * 1000}] ps at the slow corner:\
      [dict keys $clock_pins]"

# Pick the repairs that have work, and pass the input through if none has
set work {}
if {[dict size $clock_pins]} { lappend work clock }
set electrical [expr {[dict get $before slow slew] + [dict get $before slow cap] + [dict get $before fast cap] +
                      [dict get $before slow fanout]}]
if {"design" in $eco_repairs && $electrical} { lappend work design }
# Setup, when the worst slack at the slow corner is below the repair's own margin, or in any pass that routes for
# another repair anyway. The report's worst slack stops at 0, so the pass reads the slack itself. Run r16's final
# database read +0.019 ns on the flow's extraction and -0.016 ns at sign-off (u_nco.address_q[3] to
# u_nco.magnitude_q[5]); its passes 1 and 3 ran for other repairs and left setup alone, since the rule was a slack
# below 0. Trial r16e, pass 1 with setup added, upsized one cell and read +0.134 ns.
set setup_worst inf
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1] {
  set setup_worst [expr {min($setup_worst, [get_property $path slack])}]
}
puts "worst setup slack at the slow corner: $setup_worst ns"
# Hold at either corner: run r13's first pass left the slow corner alone missing, by 0.004 ns on a crossing from
# mclk_d2 into mclk, whose launch and capture clocks differ by 0.7 ns at the slow corner
if {"hold" in $eco_repairs && min([dict get $before slow hold_wns], [dict get $before fast hold_wns]) < 0} {
  lappend work hold
}
if {[llength $eco_reroute_nets] || [llength $eco_port_buffers]} { lappend work nets }
if {"setup" in $eco_repairs && ($setup_worst < $setup_margin || [llength $work])} { lappend work setup }
if {![llength $work] && $eco_input eq $eco_output} {
  puts "nothing to repair among {$eco_repairs} and no net to route again: $eco_output stays as it is"
  exit
}
if {![llength $work]} {
  puts "nothing to repair among $eco_repairs, $eco_input passes through as $eco_output"
  close [open $report_dir/${eco_output}_open_nets.txt w]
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

# Buffer the register clock pins over the clock slew limit, beside their registers, ahead of the timing repairs,
# which then see the clock arrive through the buffer
set clock_buffer_master [[ord::get_db] findMaster $eco_clock_buffer]
set clock_count 0
set clock_buffer_nets {}
foreach iterm [dict values $clock_pins] {
  set inst [$iterm getInst]
  set name eco_${eco_output}_clock_$clock_count
  set buffer [odb::dbInst_create $block $clock_buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm X] connect $output
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  dict set clock_buffer_nets [[$iterm getNet] getName] [$iterm getNet]
  dict set clock_buffer_nets [[[$buffer findITerm A] getNet] getName] [[$buffer findITerm A] getNet]
  incr clock_count
}
puts "buffered $clock_count register clock pins"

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
  repair_timing -hold -hold_margin $eco_hold_margin
}
puts "repair done after [elapsed]"

# Buffer beside its driver the net into each data pin still inside the setup margin at the slow corner whose edge is
# slow. Setup repair sizes only, and a weak driver with no larger size in the library keeps its long wire: on run
# r18 a sg13g2_nand3_1 drove 49 fF into u_kalman.instr_q[46] with a 0.69 ns edge, which also lengthens the flop's
# setup time, and the endpoint stayed at +0.02 ns.
set setup_nets {}
if {"setup" in $work} {
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 100 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[sta::sta_to_db_pin $pin] eq "NULL"} continue
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $eco_setup_slew_limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getFirstOutput] eq "NULL"} continue
    dict set setup_nets [$net getName] $net
  }
}
puts "[dict size $setup_nets] nets into slow data pins inside the setup margin: [dict keys $setup_nets]"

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

# Put a buffer at (x, y) in dbu between a net's driver and its loads: the input pins and the ports that the net drives
# move to a new net behind the buffer. An input port that drives the net stays on it.
proc buffer_net_loads {net name x y} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $output
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} continue
    $bterm disconnect
    $bterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set count 0
foreach net [dict values [dict merge $slow_nets $setup_nets]] {
  set box [[$net getFirstOutput] getBBox]
  buffer_net_loads $net eco_${eco_output}_slew_$count [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]
  incr count
}

# Buffer the named input ports, with the buffer at the port pin, moved into the core
set core [$block getCoreArea]
set port_count 0
foreach port_name $eco_port_buffers {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { error "no port $port_name" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
  buffer_net_loads [$bterm getNet] eco_${eco_output}_port_$port_count $x $y
  incr port_count
}
global_connect
puts "buffered $count nets over the slew limit or into slow data pins at their drivers, and $port_count input ports"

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
# The clock nets of the clock pin buffers, whose pin counts do not change
set changed_nets [dict merge $changed_nets $clock_buffer_nets]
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
set reroute {}
foreach name $eco_reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  lappend reroute $net
}
destroy_wires $reroute
puts "[llength $reroute] named nets to be routed again whole"
global_route -end_incremental -congestion_report_file $report_dir/${eco_output}_congestion.rpt
puts "global route done after [elapsed]"

# An ECO route can stop on a pin without access (DRT-1231) of a net that was not touched. Drop that net's wires
# too and route again.
# The router writes the guides of its routes back (-save_guide_updates), so that the next pass starts from guides
# that match the routes (see flow/detail_route.tcl).
set route_args [list -output_drc $report_dir/${eco_output}_drc.rpt -output_maze $build_dir/${eco_output}_maze.log \
                  -verbose 1 -save_guide_updates]
# Clock nets whose wires hold a segment reduced to a single point. On run r13's first ECO pass the router wrote a
# Metal4 segment of clknet_6_1__leaf_net166 (rule clock_trunk) as one point, between the two vias that it should
# have joined, and so left the net open with no routing violation; the open clock nets of r12's final database and of
# r13's ECO passes are each such a net, with the point where sign-off's DRC found a minimum-area violation, and the
# routed databases of detailed routing hold none. A wire path that starts with newPath and holds one point and no via
# is such a segment.
proc degenerate_clock_nets {} {
  global block
  set path $odb::dbWireDecoder_PATH
  set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_RECT]
  set end $odb::dbWireDecoder_END_DECODE
  set nets {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set kind -1
    set count 0
    set via 0
    while 1 {
      set op [$decoder next]
      if {$op == $end || $op in $starts} {
        if {$kind == $path && $count == 1 && !$via} {
          lappend nets $net
          break
        }
        if {$op == $end} break
        set kind $op
        set count 0
        set via 0
      } elseif {$op in $points} {
        incr count
      } elseif {$op in $vias} {
        set via 1
      }
    }
  }
  return $nets
}

# Route, and route again whole any clock net that the route leaves with a segment reduced to a point (at most four
# more rounds)
proc route_eco {} {
  global route_args block
  set rounds 0
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      set broken [degenerate_clock_nets]
      if {![llength $broken]} return
      incr rounds
      if {$rounds > 4} {
        error "[llength $broken] clock nets still hold a segment reduced to a point: [lmap net $broken {$net getName}]"
      }
      puts "the route left [llength $broken] clock nets with a segment reduced to a point, routing them again whole\
            (round $rounds): [lmap net $broken {$net getName}]"
      incr ::degenerate_reroutes [llength $broken]
      destroy_wires $broken
      incr attempt -1
      continue
    }
    if {[string match *DRT-0206* $message]} {
      # The router found clock nets whose stored wires do not reach all their pins (run r09 and trial r10u, on
      # clock nets that the previous pass had rerouted in place). Drop every clock net's wires and route them again
      # from their guides, which routed such a pass without violations on r10u's database.
      set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
      puts "route attempt $attempt stopped with DRT-0206: routing all [llength $clock_nets] clock nets again"
      destroy_wires $clock_nets
      set ::clock_rerouted_all 1
      continue
    }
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

# The incremental route also reroutes, in place, clock nets next to the nets it was given (145 clock nets in run
# r12's functional pass, none of whose cells changed), and the next pass's router then finds those nets with pins
# that their wires do not reach (DRT-0206: 76 of the 78 nets it named on trial r10u were among them). So once the
# pass is routed, the clock nets that its routes changed without being given them are routed again whole, from
# their guides; a second round takes the clock nets that this route changed in turn.
proc clock_wire_counts {} {
  global block
  set counts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    dict set counts [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire count]}]
  }
  return $counts
}
proc changed_clock_nets {before skip} {
  set moved {}
  dict for {name count} [clock_wire_counts] {
    if {$name in $skip || ([dict exists $before $name] && [dict get $before $name] == 0)} continue
    if {![dict exists $before $name] || [dict get $before $name] != $count} { lappend moved $name }
  }
  return $moved
}
set pass_clock_counts [clock_wire_counts]
set clock_rerouted_all 0
set degenerate_reroutes 0
set route_started [clock seconds]
route_eco
set markers [drt::detailed_route_num_drvs]
puts "routing violations after the ECO route: $markers, detailed route took [expr {[clock seconds] - $route_started}] s"
if {$clock_rerouted_all} {
  set pass_clock_counts [clock_wire_counts]
  set clock_rerouted_all 0
}

# Repair antennas with the nets kept from repair (the divider nets, marked in the clock tree stage) opened for
# diodes. flow/backend.tcl finds the divider nets through the divided clocks, which the shift constraints do not
# define (a shift-mode pass stopped there with STA-0351 on trial r10u), so this pass takes them by their mark.
proc repair_antennas_on_kept_nets {args} {
  global block
  set kept [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
  foreach net $kept { $net setDoNotTouch 0 }
  repair_antennas {*}$args
  foreach net $kept { $net setDoNotTouch 1 }
}

# Repair antennas that the new wires show, and route again
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  incr round
  repair_antennas_on_kept_nets $antenna_cell -ratio_margin $antenna_ratio_margin
  set route_started [clock seconds]
  route_eco
  set markers [drt::detailed_route_num_drvs]
  puts "routing violations after antenna repair round $round: $markers, detailed route took\
        [expr {[clock seconds] - $route_started}] s"
}

# Route again whole the clock nets rerouted in place
set clock_nets_refreshed 0
set moved [expr {$clock_rerouted_all ? {} : [changed_clock_nets $pass_clock_counts {}]}]
for {set refresh 1} {[llength $moved] && $refresh <= $clock_refresh_rounds} {incr refresh} {
  puts "the routes changed [llength $moved] clock nets in place; routing them again whole (round $refresh)"
  incr clock_nets_refreshed [llength $moved]
  set before [clock_wire_counts]
  destroy_wires [lmap name $moved {$block findNet $name}]
  set clock_rerouted_all 0
  set route_started [clock seconds]
  route_eco
  set markers [drt::detailed_route_num_drvs]
  puts "routing violations after clock route round $refresh: $markers, detailed route took\
        [expr {[clock seconds] - $route_started}] s"
  set moved [expr {$clock_rerouted_all ? {} : [changed_clock_nets $before $moved]}]
}
set clock_nets_left [llength $moved]
if {$clock_nets_left} {
  puts "WARNING: $clock_nets_left clock nets stay rerouted in place after $clock_refresh_rounds rounds: $moved"
}
set antenna_nets [check_antennas -report_file $report_dir/${eco_output}_antennas.txt]
global_connect
check_supply_pins
set routed [design_is_routed]
set broken [degenerate_clock_nets]
if {[llength $broken]} {
  write_db $build_dir/${eco_output}_failed.odb
  error "[llength $broken] clock nets hold a segment reduced to a point: [lmap net $broken {$net getName}]"
}
if {$markers || !$routed} {
  write_db $build_dir/${eco_output}_failed.odb
  error "the ECO route left $markers violations, open nets: [expr {!$routed}]"
}
puts "routing done after [elapsed]"

# Write the database before extraction, which drops the router's patches
write_db $build_dir/$eco_output.odb

# Report on fresh extraction, and list the nets that the extraction finds open, for the mending pass that follows
# (mk/backend.mk) to route again whole. The last mending pass stops on an open net.
extract_corners $build_dir/$eco_output
set open_nets [partly_annotated_nets]
set out [open $report_dir/${eco_output}_open_nets.txt w]
puts $out [join $open_nets "\n"]
close $out
if {[llength $open_nets]} {
  if {$eco_stop_on_open} {
    error "the extraction of $eco_output finds [llength $open_nets] nets open: $open_nets"
  }
  puts "WARNING: the extraction of $eco_output finds [llength $open_nets] nets open, listed for the mending pass:\
        $open_nets"
}
puts "$eco_mode mode on $eco_output:"
report_limits_and_slack $report_dir/10_eco_${eco_mode}_$eco_output.txt
report_clock_summary $report_dir/${eco_output}_slack.txt
report_design_area
set out [open $report_dir/$eco_record.txt w]
puts $out "repairs $work"
puts $out "new or resized cells [dict size $changed_insts]"
puts $out "buffered slow nets $count"
puts $out "buffered register clock pins $clock_count"
puts $out "rerouted nets [dict size $changed_nets]"
puts $out "antenna repair rounds $round"
puts $out "clock nets routed again whole $clock_nets_refreshed"
puts $out "clock nets left rerouted in place $clock_nets_left"
puts $out "routing violations $markers"
puts $out "antenna violations $antenna_nets"
puts $out "nets routed again whole by name [llength $reroute]"
puts $out "open nets after extraction [llength $open_nets]"
puts $out "clock nets routed again for a segment reduced to a point $degenerate_reroutes"
puts $out "run time [elapsed]"
close $out
puts "pass done after [elapsed]"
