# Clock tree
source flow/settings.tcl
source flow/backend.tcl
open_backend_stage 7_place -clocks ideal

# Estimate clock wires on Metal4 and Metal5, where global routing puts them, rather than at the platform's mean of
# the lower layers, which has four times their resistance
set_wire_rc -clock -layers $clock_estimate_layers
estimate_parasitics -placement
set block [ord::get_db_block]

proc iterm_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc iterm_pin {iterm} { sta::find_pin [iterm_name $iterm] }
proc dbu {microns} { ord::microns_to_dbu $microns }

# Return the clock pins of the registers at the far end of paths from or to some pins, on one clock
proc path_registers {clock args} {
  set side [expr {"-from" in $args ? "endpoint" : "startpoint"}]
  set pins {}
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set path_clock [get_property $path ${side}_clock]
    if {$path_clock eq "NULL" || [get_name $path_clock] ne $clock} continue
    set cell [get_cells -of_objects [get_property $path $side]]
    if {[get_property $cell is_macro]} continue
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend pins [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $pins]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Split a list of {iterm x y} into groups of at most size items, halving along the wider spread each time
proc split_groups {items size} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_spread >= $y_spread ? 1 : 2}] $items]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
            [split_groups [lrange $sorted $half end] $size]]
}

# Keep every clock driver within the fanout limit. The tree builder leaves some of its top buffers driving 16 or 32
# branch buffers (seven of them in trial r10u, the electrical miss of release 1.0). Their loads go, in groups of at
# most the limit by position, behind a buffer of the driver's size at each group's centre: one level more on those
# branches, which the root delays and the SRAM taps that follow then see.
proc split_clock_fanout {limit tag} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $limit} continue
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      puts "clock net [$net getName] keeps its [llength $loads] loads: its driver [iterm_name $driver] is no buffer"
      continue
    }
    set items [lmap iterm $loads {
      set box [$iterm getBBox]
      list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set groups [split_groups $items $limit]
    puts "[iterm_name $driver] drives [llength $loads] clock loads on [$net getName]: [llength $groups] groups"
    foreach group $groups {
      set x [mean [lmap item $group {lindex $item 1}]]
      set y [mean [lmap item $group {lindex $item 2}]]
      incr count
      set name clksplit_${tag}_$count
      insert_buffer -buffer_cell [$master getName] -load_pins [lmap item $group {iterm_pin [lindex $item 0]}] \
        -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
        -buffer_name $name -net_name ${name}_net
      [[lindex $group 0 0] getNet] setSigType CLOCK
    }
  }
  puts "$count clock split buffers ($tag)"
}

# Return the mean arrival of a clock at some pins, at the slow corner
proc mean_arrival {pins clock} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set time [clock_arrival_at $pin $clock slow]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { error "$clock reaches none of [lrange $pins 0 3]" }
  return [mean $times]
}

# Score an arrival against a target: its distance from it, or with side "early" the distance below it, arrivals
# more than 0.02 ns after the target counting only when no net gives an earlier one (a later arrival can be padded
# up to the target, an earlier one cannot be pulled back)
proc hang_error {arrival target side} {
  set error [expr {$arrival - $target}]
  if {$side eq "nearest"} { return [expr {abs($error)}] }
  if {$error > 0.02} { return [expr {100.0 + $error}] }
  return [expr {abs($error)}]
}

# Hang pins on the net of a clock's tree whose driver, with the wire to the pins, comes nearest a target arrival at
# the slow corner. Nets already at the kit's fanout limit of 8 are passed over.
proc hang_on_tree {iterms clock pattern target {side nearest}} {
  global block
  set inst [[lindex $iterms 0] getInst]
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_error 1e9
  sta::worst_slack_cmd max
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]]} continue
    if {[llength [$net getITerms]] - 1 + [llength $iterms] > 8} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    if {$distance > 1000} continue
    set arrival [clock_arrival_at [iterm_name $driver] $clock slow]
    if {$arrival eq ""} continue
    set error [hang_error [expr {$arrival + 0.0002 * $distance}] $target $side]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} { error "no $clock tree net near [$inst getName]" }
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $best
  }
  return $best
}

# Hang pins twice, the second time against the wire and load delay that the first showed at a measured pin
proc place_on_tree {iterms clock pattern target measured {side nearest}} {
  set offset 0.0
  set best ""
  foreach pass {1 2} {
    set net [hang_on_tree $iterms $clock $pattern [expr {$target - $offset}] $side]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set driver [clock_arrival_at [iterm_name [$net getFirstOutput]] $clock slow]
    set arrival [clock_arrival_at $measured $clock slow]
    set offset [expr {$arrival - $driver}]
    if {$best eq "" || [hang_error $arrival $target $side] < [hang_error [lindex $best 1] $target $side]} {
      set best [list $net $arrival]
    }
  }
  lassign $best net arrival
  if {[[lindex $iterms 0] getNet] ne $net} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    estimate_parasitics -placement
  }
  return [list [$net getName] $arrival]
}

# Find the dividers, the SRAM clock pins with the registers that take each SRAM's read data, and the forwarded clock
# buffers with the interface registers that they are balanced against
set dividers [clock_dividers]
set tree_pattern(mclk) clkbuf_*_mclk_regs
dict for {clock entry} $dividers {
  lassign $entry mux divider cells
  set tree_pattern($clock) clkbuf_*_[[[$mux findITerm X] getNet] getName]
  puts "$clock: divider [$divider getName], bypass mux [$mux getName], [expr {[llength $cells] - 2}] cells between"
}

set sram_clocks {}
set pin_edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend clock_pins $iterm
    }
  }
  set registers [path_registers mclk -from [lmap iterm $clock_pins {iterm_pin $iterm}]]
  if {![llength $registers]} {
    error "no pin-edge registers found for [$inst getName]"
  }
  dict set sram_clocks [$inst getName] $clock_pins
  dict set pin_edge [$inst getName] $registers
  puts "[$inst getName]: [llength $clock_pins] clock pins, [llength $registers] pin-edge registers"
}

# Give each register to one SRAM's branch only
set branch_registers {}
set taken {}
dict for {name registers} $pin_edge {
  set iterms {}
  foreach pin $registers {
    if {$pin in $taken} {
      puts "$pin takes read data of more than one SRAM and stays on the branch of the first"
      continue
    }
    lappend taken $pin
    lappend iterms [sta::sta_to_db_pin [sta::find_pin $pin]]
  }
  dict set branch_registers $name $iterms
}

set forwarded {}
foreach {port clock registers} [list \
    adc_clk mclk_d2 [path_registers mclk_d2 -from [get_ports {adc_data* adc_valid}]] \
    dds_clk mclk_d4 [path_registers mclk_d4 -to [get_ports dds_ftw*]]] {
  set buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  dict set forwarded $port [list $clock $buffer $registers]
  puts "$port: port buffer [$buffer getName], [llength $registers] interface registers"
}

# Take the SRAM clocks with their pin-edge registers, the port buffers, the dividers and the bypass mux test inputs
# off the clock nets, so that each can be hung at its own depth once the trees exist
set register_nets {}
foreach iterm [concat {*}[dict values $branch_registers]] {
  dict set register_nets [[$iterm getNet] getName] 1
}
if {[dict size $register_nets] != 1} {
  error "the SRAM pin-edge registers sit on [dict size $register_nets] clock nets: [dict keys $register_nets]"
}
foreach iterm [concat {*}[dict values $sram_clocks] {*}[dict values $branch_registers]] {
  $iterm disconnect
}
dict for {port entry} $forwarded {
  [[lindex $entry 1] findITerm A] disconnect
}
set early_pins {}
dict for {clock entry} $dividers {
  lassign $entry mux divider cells
  lappend early_pins [$mux findITerm A1] [$divider findITerm CLK]
}
foreach iterm $early_pins {
  $iterm disconnect
}

# Stop if placement left a divider or bypass mux away from the mclk pin, where the divided trees start
set mclk_term [$block findBTerm mclk]
set pin_box [[lindex [$mclk_term getBPins] 0] getBBox]
dict for {clock entry} $dividers {
  foreach inst [lindex $entry 2] {
    lassign [$inst getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]
    puts [format "%s: %s %.0f um from the mclk pin" $clock [$inst getName] $distance]
    if {$distance > 100} { error "[$inst getName] lies $distance um from the mclk pin" }
  }
}

# Fix the divider cells in place. The tree builder otherwise moves each bypass mux to the centre of its sinks, and
# the unbuffered wires from the divider and the mclk pin to it then cost up to 1.4 ns.
dict for {clock entry} $dividers {
  foreach inst [lindex $entry 2] {
    $inst setPlacementStatus FIRM
  }
}

# Build the mclk, divided and hclk trees in one run. Clusters of 8 keep the leaves within the kit's fanout limit.
# The divider registers are off mclk while the trees are built, so the latency balancer finds no path to the divided
# sinks and says so for each (CTS-0179)
suppress_message CTS 179
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets -apply_ndr none

# Stop if the tree builder moved a divider cell all the same
dict for {clock entry} $dividers {
  foreach inst [lindex $entry 2] {
    lassign [$inst getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]
    if {$distance > 100} { error "the tree builder moved [$inst getName] to $distance um from the mclk pin" }
  }
}

split_clock_fanout $cts_cluster_size tree

# Drive the mclk trees and the dividers from one buffer at the pin
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns [expr {[[$block getCoreArea] yMin] + [dbu $row_height]}]]]
set first_tree_load [lindex [[$mclk_term getNet] getITerms] 0]
insert_buffer -buffer_cell $cts_root_buffer -net [get_nets mclk] -location $root_location \
  -buffer_name clkroot_mclk -net_name mclk_root
set root_net [$first_tree_load getNet]
foreach iterm $early_pins {
  $iterm connect $root_net
}

# Rebuild the divided clock roots: the divider's other loads go behind a buffer, the inverter and mux are upsized,
# and a root buffer beside the mux drives the wire to the tree
dict for {clock entry} $dividers {
  lassign $entry mux divider cells
  foreach inst [lrange $cells 1 end] {
    set side_loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ni $cells} { lappend side_loads [iterm_pin $load] }
      }
    }
    if {![llength $side_loads]} continue
    lassign [$inst getLocation] inst_x inst_y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $side_loads \
      -location [list [ord::dbu_to_microns $inst_x] [ord::dbu_to_microns [expr {$inst_y + [dbu $row_height]}]]] \
      -buffer_name clkside_[$inst getName] -net_name clkside_net_[$inst getName]
  }
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} { $inst swapMaster [[ord::get_db] findMaster sg13g2_inv_4] }
    if {[regexp {^sg13g2_buf_} $master]} { $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4] }
  }
  $mux swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]

  # Drive the long wires from the divider's old neighbourhood with a strong buffer at their far end
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] getName] in [lmap cell $cells {$cell getName}]} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      lassign [$inst getLocation] inst_x inst_y
      if {abs($driver_x - $inst_x) + abs($driver_y - $inst_y) < [dbu 200.0]} continue
      set loads [lmap load [$net getITerms] {expr {[$load getInst] in $cells ? [iterm_pin $load] : [continue]}}]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns [expr {$driver_y + [dbu $row_height]}]]] \
        -buffer_name clkfeed_[$inst getName] -net_name clkfeed_net_[$inst getName]
    }
  }
  lassign [$mux getLocation] mux_x mux_y
  set mux_net [[$mux findITerm X] getNet]
  set location($clock) [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns [expr {$mux_y + [dbu $row_height]}]]]
  set first_load [lindex [lmap iterm [$mux_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$mux_net getName]] -location $location($clock) \
    -buffer_name clkroot_$clock -net_name ${clock}_root
  set tree_root($clock) [$first_load getNet]
}
set tree_root(mclk) $root_net
set location(mclk) $root_location
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the earlier trees at their roots towards the latest tree's mean, so that crossing paths between mclk and
# the divided clocks see little skew, as far as the insertion limits allow
set skip [lmap entry [dict values $dividers] {[lindex $entry 1] getName}]
set limit(mclk) $mclk_insertion_limit
set limit(mclk_d2) $divided_insertion_limit
set limit(mclk_d4) $divided_insertion_limit
set chain 0
while {1} {
  set means {}
  dict for {key values} [clock_sink_arrivals] {
    lassign $key clock corner
    if {$corner ne "slow" || ![info exists limit($clock)]} continue
    set times {}
    foreach {pin time} $values {
      if {[file dirname $pin] ni $skip} { lappend times $time }
    }
    dict set means $clock [list [mean $times] [tcl::mathfunc::max {*}$times]]
    puts [format "delay step %d: %-8s mean %.3f max %.3f" $chain $clock {*}[dict get $means $clock]]
  }
  set latest [tcl::mathfunc::max {*}[lmap {clock entry} $means {lindex $entry 0}]]
  set delayed 0
  dict for {clock entry} $means {
    lassign $entry clock_mean clock_max
    if {$latest - $clock_mean < 0.1 || $clock_max + 0.15 > $limit($clock)} continue
    set loads {}
    foreach iterm [$tree_root($clock) getITerms] {
      if {[$iterm isInputSignal] && $iterm ni $early_pins} { lappend loads [iterm_pin $iterm] }
    }
    incr chain
    insert_buffer -buffer_cell $cts_delay_buffer -load_pins $loads -location $location($clock) \
      -buffer_name clkdelay_${chain}_$clock -net_name ${clock}_delay_$chain
    incr delayed
  }
  if {!$delayed} break
  estimate_parasitics -placement
}

# Give each SRAM a branch of its own: a root buffer beside the macro drives the SRAM clock pins directly and its
# pin-edge registers through a branch buffer and leaf buffers of at most 8 registers each. The registers then
# arrive within a few ps of each other, and the two buffer levels set the lead over the earliest register, the
# figure that the clock report judges. The root is hung on the register tree, and padded at its input, so that the
# SRAM clock pins arrive a set time before the latest other mclk register: the clock report's mclk skew counts the
# SRAM clock pins, which are the domain's earliest sinks by design.
proc mean_position {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns [expr {round([mean $xs])}]] [ord::dbu_to_microns [expr {round([mean $ys])}]]]
}

proc new_clock_buffer {master name location} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu [lindex $location 0]] [dbu [lindex $location 1]]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc earliest_lead {sram_pin registers corner} {
  foreach iterm $registers {
    get_property [iterm_pin $iterm] arrival_max_rise
  }
  get_property [sta::find_pin $sram_pin] arrival_max_rise
  set earliest [tcl::mathfunc::min {*}[lmap iterm $registers {clock_arrival_at [iterm_name $iterm] mclk $corner}]]
  return [expr {$earliest - [clock_arrival_at $sram_pin mclk $corner]}]
}

set register_times {}
dict for {key values} [clock_sink_arrivals] {
  lassign $key clock corner
  if {$clock ne "mclk" || $corner ne "slow"} continue
  foreach {pin time} $values {
    if {[file dirname $pin] ni $skip} { lappend register_times $time }
  }
}
if {![llength $register_times]} { error "no mclk register arrivals at the slow corner" }
set register_latest [tcl::mathfunc::max {*}$register_times]
set sram_target [expr {$register_latest - $sram_skew_reserve}]
set branch_target [expr {$sram_target + $sram_lead}]
puts [format "mclk registers: mean arrival %.3f ns, latest %.3f ns at the slow corner; SRAM clock pins aimed at %.3f ns,\
  their branch registers at %.3f ns" [mean $register_times] $register_latest $sram_target $branch_target]

set branch 0
set pad 0
dict for {name iterms} $sram_clocks {
  incr branch
  set registers [dict get $branch_registers $name]
  set sram_pin [iterm_name [lindex $iterms 0]]

  # Build leaf buffers over groups of 8 registers by position, and the branch buffer at their centre
  set mid [new_clock_buffer $sram_branch_buffer clksram_${branch}_branch [mean_position $registers]]
  foreach iterm $registers {
    $iterm connect [[$mid findITerm X] getNet]
  }
  set items [lmap iterm $registers {
    set box [$iterm getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  estimate_parasitics -placement
  set leaf 0
  foreach group [split_groups $items $cts_cluster_size] {
    incr leaf
    set group_iterms [lmap item $group {lindex $item 0}]
    insert_buffer -buffer_cell $sram_leaf_buffer -load_pins [lmap iterm $group_iterms {iterm_pin $iterm}] \
      -location [mean_position $group_iterms] -buffer_name clksram_${branch}_leaf_$leaf \
      -net_name clksram_${branch}_leaf_${leaf}_net
    [[lindex $group_iterms 0] getNet] setSigType CLOCK
  }

  # Drive the SRAM clock pins and the branch buffer from a root between them
  set root [new_clock_buffer $sram_root_buffer clksram_${branch}_root \
              [mean_position [list {*}$iterms [$mid findITerm A]]]]
  foreach iterm [list {*}$iterms [$mid findITerm A]] {
    $iterm connect [[$root findITerm X] getNet]
  }
  lassign [place_on_tree [list [$root findITerm A]] mclk $tree_pattern(mclk) $branch_target \
             [iterm_name [lindex $registers 0]] early] net arrival

  # Trim the lead at the slow corner when the routed lead that it predicts lies outside the target band: a buffer in
  # front of the SRAM shortens the lead by about 0.1 ns, and one in front of the branch buffer lengthens it. The
  # prediction adds the offset of this SRAM's branch from global routing. A step stays only if it brings the
  # prediction nearer the target.
  set offset [dict get $sram_lead_offset [string map {\\ ""} $name]]
  set lead [earliest_lead $sram_pin $registers slow]
  puts [format "%s: branch of %d registers in %d leaves on %s, lead %.3f ns, %.3f ns predicted after routing" \
          $name [llength $registers] $leaf $net $lead [expr {$lead + $offset}]]
  set delay_input [$mid findITerm A]
  foreach step {1 2} {
    set error [expr {$lead + $offset - $sram_lead}]
    if {abs($error) <= $sram_lead_tolerance} break
    incr pad
    if {$error > 0} {
      set kind "SRAM pad"
      set pins [lmap iterm $iterms {iterm_pin $iterm}]
      set spot [mean_position $iterms]
    } else {
      set kind "branch delay"
      set pins [list [iterm_pin $delay_input]]
      set spot [mean_position [list $delay_input]]
    }
    insert_buffer -buffer_cell $sram_trim_buffer -load_pins $pins -location $spot -buffer_name clkpad_$pad \
      -net_name clkpad_net_$pad
    set trim [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    estimate_parasitics -placement
    set new_lead [earliest_lead $sram_pin $registers slow]
    puts [format "%s: %s, lead %.3f ns, %.3f ns predicted" $name $kind $new_lead [expr {$new_lead + $offset}]]
    if {abs($new_lead + $offset - $sram_lead) >= abs($error)} {
      puts "$name: the step brings the lead no nearer its target and is taken out"
      set input [[$trim findITerm A] getNet]
      set output [[$trim findITerm X] getNet]
      foreach iterm [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $trim
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    set lead $new_lead
    if {$kind eq "branch delay"} { set delay_input [$trim findITerm A] }
  }

  # Hang the root again, now that the branch is complete, on the net that brings the registers nearest their target
  # without passing it, and pad the root's input until they come within the tolerance below it. Each pad delays the
  # SRAM clock pins and the registers alike, so the lead stays.
  lassign [place_on_tree [list [$root findITerm A]] mclk $tree_pattern(mclk) $branch_target \
             [iterm_name [lindex $registers 0]] early] net arrival
  set root_input [$root findITerm A]
  foreach step {1 2 3 4 5} {
    set arrival [mean_arrival [lmap iterm $registers {iterm_pin $iterm}] mclk]
    if {$arrival >= $branch_target - $sram_branch_tolerance} break
    incr pad
    insert_buffer -buffer_cell $sram_trim_buffer -load_pins [list [iterm_pin $root_input]] \
      -location [mean_position [list $root_input]] -buffer_name clkpad_$pad -net_name clkpad_net_$pad
    [[sta::sta_to_db_pin [iterm_pin $root_input]] getNet] setSigType CLOCK
    set root_input [[[[$root_input getNet] getFirstOutput] getInst] findITerm A]
    estimate_parasitics -placement
  }
  set arrival [mean_arrival [lmap iterm $registers {iterm_pin $iterm}] mclk]
  set sram_arrival [clock_arrival_at $sram_pin mclk slow]
  puts [format "%s: SRAM clock pins at %.3f ns, %.3f ns before the latest register (reserve %.2f), branch registers\
    at %.3f ns (%+.3f ns from the target)" $name $sram_arrival [expr {$register_latest - $sram_arrival}] \
          $sram_skew_reserve $arrival [expr {$arrival - $branch_target}]]
  sta::worst_slack_cmd max
  foreach corner {slow fast} {
    set times [lmap iterm $registers {clock_arrival_at [iterm_name $iterm] mclk $corner}]
    set sram [clock_arrival_at $sram_pin mclk $corner]
    set least [expr {[tcl::mathfunc::min {*}$times] - $sram}]
    set greatest [expr {[tcl::mathfunc::max {*}$times] - $sram}]
    lassign $sram_lead_window earliest latest
    set verdict [expr {$least >= $earliest && $greatest <= $latest ? "within" : "OUTSIDE"}]
    puts [format "%s on %s: %.3f to %.3f ns before its pin-edge registers at the %s corner, %s %.1f to %.1f ns" \
            $name $net $least $greatest $corner $verdict $earliest $latest]
  }
}

# Hang each forwarded clock port on its divided tree, level with the interface registers
dict for {port entry} $forwarded {
  lassign $entry clock buffer registers
  $buffer swapMaster [[ord::get_db] findMaster $port_clock_buffer]
  set target [mean_arrival $registers $clock]
  lassign [place_on_tree [list [$buffer findITerm A]] $clock $tree_pattern($clock) $target \
             [iterm_name [$buffer findITerm X]]] net arrival
  puts [format "%s on %s: %.3f ns, interface registers %.3f ns" $port $net $arrival $target]
}
# The SRAM and port taps add loads to tree nets; split any that this takes over the limit
split_clock_fanout $cts_cluster_size taps

report_insertion $report_dir/8_cts_tree.txt

# Legalize the tree and the moved cells
detailed_placement
check_placement -verbose

# Buffer the register clock pins whose estimated slew on the legal tree would break the clock slew limit once
# routed, beside their registers, and legalize the buffers. The SRAM branches' short leaves are left alone, since a
# buffer there would spread the lead.
estimate_parasitics -placement
sta::worst_slack_cmd max
set slew_buffers 0
set branch_pins [concat {*}[dict values $branch_registers]]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || $iterm in $branch_pins} continue
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $cts_clock_slew_limit} continue
  incr slew_buffers
  lassign [[$iterm getInst] getLocation] x y
  puts [format "%s: slew %.3f ns, buffered" [get_full_name $pin] \
          [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
  insert_buffer -buffer_cell $cts_slew_buffer -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkslew_$slew_buffers \
    -net_name clkslew_net_$slew_buffers
  [$iterm getNet] setSigType CLOCK
}
puts "$slew_buffers register clock pins buffered for slew"
detailed_placement

# Time the built tree: the SDC's port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# Keep repair off the nets from each divider register to its clock root. They carry the divided clock, and hold
# buffers for the divider's early data loads landed there and delayed every divided sink by 2 ns.
dict for {clock entry} $dividers {
  foreach inst [lindex $entry 2] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
}
estimate_parasitics -placement
report_clock_summary $report_dir/8_cts_slack_before_repair.txt

# Repair setup and hold with the slow and fast views loaded, then setup again by sizing alone on the legalized cells,
# because legalizing the hold and setup buffers moves the critical cells (about 1 ns in trial r10t)
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffering
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Report
estimate_parasitics -placement
report_clock_summary $report_dir/8_cts_slack.txt
report_insertion $report_dir/8_cts_insertion.txt
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_cts -out_file $report_dir/8_cts_tree_summary.txt
report_design_area
write_db $build_dir/8_cts.odb
