# Slack by clock pair
source flow/settings.tcl
source flow/handoff.tcl
set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
set out_file $::env(SLACK_OUT)

# Time the database as sign-off does, with the mode's own constraints and any extra ones of a self-test
open_final $corner $mode
if {[info exists ::env(SLACK_EXTRA_SDC)] && $::env(SLACK_EXTRA_SDC) ne ""} {
  puts "reading the extra constraints $::env(SLACK_EXTRA_SDC)"
  source $::env(SLACK_EXTRA_SDC)
}
suppress_message STA 1010
set out [open $out_file w]
proc say {{text ""}} {
  puts $::out $text
  puts $text
}
say "Mode $mode, corner $corner ([file tail $cell_lib($corner)]), SPEF final.$corner.spef"
say

set clock_order {mclk mclk_d2 mclk_d4 adc_clk dds_clk hclk}
set clocks [lmap name $clock_order { expr {[llength [get_clocks -quiet $name]] ? $name : [continue]} }]

# Ports go by their bus name
proc port_group {name} {
  regsub {\[\d+\]$} $name {} name
  return $name
}

proc is_port {pin} {
  expr {[string first / [get_full_name $pin]] < 0}
}

proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "-" : [get_name $clock]}
}

# Keep the count, the worst slack and its endpoint of each row
proc collect {rows side path key} {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![dict exists $rows $key $side]} {
    dict set rows $key $side [list 0 $slack $endpoint]
  }
  lassign [dict get $rows $key $side] count worst worst_endpoint
  if {$slack < $worst} {
    set worst $slack
    set worst_endpoint $endpoint
  }
  dict set rows $key $side [list [incr count] $worst $worst_endpoint]
  return $rows
}

# Sort the registers by the one clock at their clock pin. all_registers -clock also counts the registers of the
# clocks generated from the one named.
set register_clock {}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $names] == 1} {
    dict set register_clock [get_full_name [$pin instance]] [lindex $names 0]
    dict lappend clock_pins [lindex $names 0] $pin
  }
}
set data_pins {}
foreach pin [all_registers -data_pins] {
  set inst [get_full_name [$pin instance]]
  if {[dict exists $register_clock $inst]} {
    dict lappend data_pins [dict get $register_clock $inst] $pin
  }
}

# Worst setup and hold at each endpoint of the registers of every clock, apart for output ports
set rows {}
foreach launch $clocks {
  if {![dict exists $clock_pins $launch]} continue
  set launch_pins [dict get $clock_pins $launch]
  foreach capture $clocks {
    foreach side {max min} {
      foreach path [find_timing_paths -from $launch_pins -to [get_clocks $capture] -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        set paths [expr {[is_port $end] ? "to [port_group [get_full_name $end]]" : "registers"}]
        set rows [collect $rows $side $path [list $launch $capture $paths]]
      }
    }
  }
  puts "timed the paths launched by $launch"
}

# Each input port group on its own, including the reset ports that only the crossing bound constrains
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set port_groups {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    dict lappend port_groups [port_group [get_full_name $port]] $port
  }
}
dict for {group ports} $port_groups {
  foreach side {max min} {
    foreach path [find_timing_paths -from $ports -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set key [list [clock_name [get_property $path startpoint_clock]] \
                 [clock_name [get_property $path endpoint_clock]] "from $group"]
      set rows [collect $rows $side $path $key]
    }
  }
}
puts "timed the paths from [dict size $port_groups] input port groups"

proc cell {rows key side} {
  if {![dict exists $rows $key $side]} { return [list - 0 -] }
  lassign [dict get $rows $key $side] count worst endpoint
  return [list [format %.3f $worst] $count $endpoint]
}

say "Worst slack by launch and capture clock, in ns (setup includes recovery, hold includes removal)"
say [format "  %-7s %-8s %-13s %8s %6s  %-46s %8s %6s  %s" launch capture paths setup count "worst setup endpoint" \
       hold count "worst hold endpoint"]
foreach key [lsort -command {apply {{a b} {
  global clock_order
  foreach index {0 1} {
    set difference [expr {[lsearch $clock_order [lindex $a $index]] - [lsearch $clock_order [lindex $b $index]]}]
    if {$difference} { return $difference }
  }
  string compare [lindex $a 2] [lindex $b 2]
}}} [dict keys $rows]] {
  lassign $key launch capture paths
  lassign [cell $rows $key max] setup setup_count setup_endpoint
  lassign [cell $rows $key min] hold hold_count hold_endpoint
  say [format "  %-7s %-8s %-13s %8s %6d  %-46s %8s %6d  %s" $launch $capture $paths $setup $setup_count \
         $setup_endpoint $hold $hold_count $hold_endpoint]
}
say

# Pairs that the netlist joins: trace each clock's register inputs and each output port back to their startpoints,
# leaving out ports and registers that case analysis holds constant
proc is_constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}
set design_pairs {}
foreach capture $clocks {
  if {![dict exists $data_pins $capture]} continue
  foreach start [get_fanin -to [dict get $data_pins $capture] -flat -startpoints_only -trace_arcs enabled] {
    if {[is_constant $start]} continue
    if {[is_port $start]} {
      dict set design_pairs [list * $capture "from [port_group [get_full_name $start]]"] 1
    } else {
      foreach launch [get_property $start clocks] {
        dict set design_pairs [list [get_name $launch] $capture registers] 1
      }
    }
  }
}
foreach port [all_outputs] {
  if {[is_constant [sta::find_pin [get_full_name $port]]] || [get_full_name $port] in {adc_clk dds_clk}} continue
  foreach start [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled] {
    if {[is_port $start] || [is_constant $start]} continue
    foreach launch [get_property $start clocks] {
      dict set design_pairs [list [get_name $launch] * "to [port_group [get_full_name $port]]"] 1
    }
  }
}

# Every pair that the netlist joins must have setup paths in the table
set missed {}
foreach pair [lsort [dict keys $design_pairs]] {
  set found 0
  dict for {key sides} $rows {
    if {[string match [lindex $pair 0] [lindex $key 0]] && [string match [lindex $pair 1] [lindex $key 1]] &&
        [lindex $pair 2] eq [lindex $key 2] && [dict exists $sides max]} {
      set found 1
      break
    }
  }
  if {!$found} { lappend missed $pair }
}
say "Pairs that the netlist joins: [dict size $design_pairs], of which [llength $missed] have no timed path"
foreach pair $missed {
  lassign $pair launch capture paths
  say "  MISS: $launch to $capture ($paths) has paths in the netlist but none in the table"
}
say

# Skew on crossing paths between mclk and the divided clocks, measured as the clock report does: capture minus
# launch arrival, each midway between early and late, one path for each register pair. The divider registers
# launch the divided clocks and are left out.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} { return "" }
  expr {($early + $late) / 2.0}
}
set family [lmap name {mclk mclk_d2 mclk_d4} { expr {$name in $clocks ? $name : [continue]} }]
set dividers {}
foreach clock [lrange $family 1 end] {
  foreach source [get_property [get_clocks $clock] sources] {
    foreach input [get_pins -of_objects [$source instance] -filter "direction == input"] {
      set net [$input net]
      while {$net ne "NULL" && $net ne ""} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} break
        set inst [[lindex $drivers 0] instance]
        set lib_cell [get_lib_cells -of_objects $inst]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          set net [[lindex [get_pins -of_objects $inst -filter "direction == input"] 0] net]
          continue
        }
        if {[llength [get_pins -quiet -of_objects $inst -filter "is_clock"]]} {
          dict set dividers [get_full_name $inst] $clock
        }
        break
      }
    }
  }
}
if {[llength $family] > 1 && [dict size $dividers] != [llength $family] - 1} {
  error "found [dict size $dividers] divider registers for [llength $family] clocks"
}
say "Skew on crossing paths, capture minus launch clock arrival, in ns"
if {[llength $family] < 2} {
  say "  none, since this mode has no divided clock"
} else {
  say [format "  %-7s %-8s %9s %8s %8s %8s" launch capture "reg pairs" least greatest worst]
}
foreach launch $family {
  foreach capture $family {
    if {$launch eq $capture} continue
    set skews {}
    set ends {}
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min_max \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path endpoint]] \
        [list [get_property $path endpoint] [get_property $path endpoint_clock_pin]]
    }
    dict for {name objects} $ends {
      lassign $objects endpoint clock_pin
      set captured [arrival $clock_pin]
      if {$captured eq ""} continue
      foreach start [get_fanin -to $endpoint -flat -startpoints_only] {
        if {[is_port $start] || [dict exists $dividers [get_full_name [$start instance]]]} continue
        if {[lsearch -exact [lmap clock [get_property $start clocks] { get_name $clock }] $launch] < 0} continue
        set launched [arrival $start]
        if {$launched ne ""} { lappend skews [expr {$captured - $launched}] }
      }
    }
    if {![llength $skews]} {
      say [format "  %-7s %-8s %9d %8s %8s %8s" $launch $capture 0 - - -]
      continue
    }
    set low [tcl::mathfunc::min {*}$skews]
    set high [tcl::mathfunc::max {*}$skews]
    set worst [expr {abs($low) > abs($high) ? $low : $high}]
    say [format "  %-7s %-8s %9d %8.3f %8.3f %8.3f" $launch $capture [llength $skews] $low $high $worst]
  }
}
say
say "mode $mode corner $corner: [dict size $rows] rows, [llength $missed] pairs missed"
close $out
