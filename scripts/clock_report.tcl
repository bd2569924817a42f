# Clock tree and utilization report
source flow/settings.tcl

# Read the inputs
foreach {variable name} {CLOCK_DB database CLOCK_CORNER corner CLOCK_OUT report_file} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  set $name $::env($variable)
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {![info exists cell_lib($corner)]} {
  error "unknown corner $corner, expected one of [array names cell_lib]"
}
foreach file [list $database {*}$spef] {
  if {![file readable $file]} { error "cannot read $file" }
}

proc limit {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} { return $::env($variable) }
  return $default
}
set insertion_limit(mclk) [limit CLOCK_INSERTION_NS 2.7]
set insertion_limit(divided) [limit CLOCK_DIVIDED_INSERTION_NS 3.0]
set skew_limit [limit CLOCK_SKEW_NS 0.6]
set crossing_limit [limit CLOCK_CROSSING_SKEW_NS 0.6]
set sram_lead_min [limit CLOCK_SRAM_LEAD_MIN_NS 0.1]
set sram_lead_max [limit CLOCK_SRAM_LEAD_MAX_NS 0.4]

set report [open $report_file w]
proc say {{text ""}} {
  puts $::report $text
  flush $::report
  puts $text
}

set checks 0
set missed 0
proc judge {ok} {
  incr ::checks
  if {$ok} { return pass }
  incr ::missed
  return MISS
}

proc spread {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

proc ns {value} { format %.3f $value }

# Load one corner only, because with several a generated clock's latency mixes them
puts "reading $database at the $corner corner"
read_liberty_corners [list $corner]
read_db $database
set_layer_rc_from_platform

# Read the SDC before the parasitics, since a load set after read_spef is timed wrongly
read_constraints $func_sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::find_timing

say "Corner $corner ([file tail $cell_lib($corner)])"
say "Database $database, parasitics $parasitics"
say "Clock arrivals are taken midway between the early and the late rising edge, propagated, in ns."
say

# Arrival at a pin, midway between early and late; empty where no clock arrives
array set arrival_cache {}
proc arrival {pin} {
  set name [get_full_name $pin]
  if {![info exists ::arrival_cache($name)]} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6} {
      set ::arrival_cache($name) [expr {($early + $late) / 2.0}]
    } else {
      set ::arrival_cache($name) ""
    }
  }
  return $::arrival_cache($name)
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] { get_name $clock }
}

# Trace a clock net back to its root: {root buffers inverters}. Each clock cell passed is recorded by its
# database name, for the cell count.
set domains {mclk mclk_d2 mclk_d4 hclk}
set root_pins {}
foreach clock $domains {
  foreach source [get_property [get_clocks $clock] sources] {
    dict set root_pins [get_full_name $source] $clock
  }
}
array set trace_cache {}
set clock_cells {}
proc trace_clock {net} {
  set key [get_full_name $net]
  if {[info exists ::trace_cache($key)]} { return $::trace_cache($key) }
  set ::trace_cache($key) [list "a loop at $key" 0 0]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      return [set ::trace_cache($key) [list [get_full_name $port] 0 0]]
    }
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return [set ::trace_cache($key) [list "[llength $drivers] drivers on $key" 0 0]]
  }
  set driver [lindex $drivers 0]
  set label [get_full_name $driver]
  if {[dict exists $::root_pins $label]} {
    return [set ::trace_cache($key) [list $label 0 0]]
  }
  set inst [$driver instance]
  set lib_cell [get_lib_cells -of_objects $inst]
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  if {[get_property $lib_cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $lib_cell is_inverter]} {
    set kind inverter
  } else {
    set kind gate
    set inputs [lmap pin $inputs { expr {[llength [get_property $pin clocks]] ? $pin : [continue]} }]
  }
  if {[llength $inputs] != 1} {
    return [set ::trace_cache($key) [list "no clock input on $label" 0 0]]
  }
  lassign [trace_clock [[lindex $inputs 0] net]] root buffers inverters
  if {$kind eq "buffer"} { incr buffers }
  if {$kind eq "inverter"} { incr buffers; incr inverters }
  dict set ::clock_cells [[sta::sta_to_db_inst $inst] getName] $kind
  return [set ::trace_cache($key) [list $root $buffers $inverters]]
}

# Find the divider registers behind each divided clock's bypass mux. They launch the divided clocks, so they are
# part of those clocks' source paths and are no sinks of the mclk tree.
set divider_registers {}
foreach clock {mclk_d2 mclk_d4} {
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
          dict set divider_registers [get_full_name $inst] $clock
        }
        break
      }
    }
  }
}
if {[dict size $divider_registers] != 2} {
  error "found [dict size $divider_registers] divider registers, expected 2"
}

# Collect the register and macro clock pins of each domain
puts "tracing the clock trees"
foreach clock $domains {
  set sinks($clock) {}
  set net_sinks($clock) {}
}
set problems {}
array set clock_of {}
array set register_clock {}
array set levels {}
set macro_insts {}
set flop_masters {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [clock_names $pin]
  set inst [$pin instance]
  if {[dict exists $divider_registers [get_full_name $inst]]} continue
  if {[get_property [get_lib_cells -of_objects $inst] is_memory]} {
    dict set macro_insts [get_full_name $inst] $inst
  } else {
    dict set flop_masters [get_property $inst ref_name] 1
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni $domains} {
    dict lappend problems [expr {[llength $clocks] ? "clocks [join $clocks {, }]" : "no clock"}] $name
    continue
  }
  set clock [lindex $clocks 0]
  lassign [trace_clock [$pin net]] root buffers inverters
  set expected [expr {$clock in {mclk hclk} ? $clock : [lindex [dict keys [dict filter $root_pins value $clock]] 0]}]
  if {$root ne $expected} {
    dict lappend problems "traced to $root" $name
    continue
  }
  if {$inverters % 2} {
    dict lappend problems "inverted clock" $name
    continue
  }
  if {[arrival $pin] eq ""} {
    dict lappend problems "no arrival" $name
    continue
  }
  lappend sinks($clock) $pin
  set clock_of($name) $clock
  set register_clock([get_full_name $inst]) $pin
  set levels($name) $buffers
  dict incr net_sinks($clock) [get_full_name [$pin net]]
}

say "Divider registers, left out of the mclk sinks: [join [dict keys $divider_registers] {, }]"
say

# Clock tree
say "Clock tree"
say [format "  %-8s %7s %14s %18s %17s  %s" domain sinks "buffer levels" "sinks unbuffered" "most on one net" result]
foreach clock $domains {
  if {![llength $sinks($clock)]} {
    say [format "  %-8s %7d %14s %18s %17s  %s" $clock 0 - - - "[judge 0] (empty domain)"]
    continue
  }
  set depths [lmap pin $sinks($clock) { set levels([get_full_name $pin]) }]
  set bare [llength [lsearch -all -exact $depths 0]]
  set range "[tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths]"
  set result [judge [expr {$bare == 0}]]
  if {$bare} { append result " (no tree)" }
  set crowded [tcl::mathfunc::max {*}[dict values $net_sinks($clock)]]
  say [format "  %-8s %7d %14s %18d %17d  %s" $clock [llength $sinks($clock)] $range $bare $crowded $result]
}
dict for {reason names} $problems {
  say [format "  %-8s %7d %14s %18s %17s  %s" - [llength $names] - - - \
    "[judge 0] ($reason, for example [lindex $names 0])"]
}
say

# Insertion delay from the clock ports. The timer puts the SDC's driving cell on the port's net, so the
# arrival at the port's nearest load stands for the pin.
say "Insertion delay from the clock pin (the pin column is the SDC driving cell's delay, left out)"
say [format "  %-8s %-5s %7s %8s %8s %8s %8s %8s  %s" domain from pin sinks min mean max limit result]
foreach clock $domains {
  set port [expr {$clock eq "hclk" ? "hclk" : "mclk"}]
  set loads [get_pins -quiet -of_objects [[[sta::find_pin $port] term] net] -filter "direction == input"]
  set start [lmap pin $loads { arrival $pin }]
  set start [expr {[llength $loads] && "" ni $start ? [tcl::mathfunc::min {*}$start] : ""}]
  if {![llength $sinks($clock)] || $start eq ""} {
    say [format "  %-8s %-5s %7s %8d %8s %8s %8s %8s  %s" $clock $port - 0 - - - - "[judge 0] (not measured)"]
    continue
  }
  lassign [spread [lmap pin $sinks($clock) { expr {[arrival $pin] - $start} }]] low mean high
  if {$clock eq "hclk"} {
    set bound -
    set result info
  } else {
    set bound $insertion_limit([expr {$clock eq "mclk" ? "mclk" : "divided"}])
    set result [judge [expr {$high <= $bound}]]
  }
  say [format "  %-8s %-5s %7s %8d %8s %8s %8s %8s  %s" $clock $port [ns $start] [llength $sinks($clock)] [ns $low] \
    [ns $mean] [ns $high] $bound $result]
}
say

# Skew within each domain
say "Skew within each domain"
say [format "  %-8s %7s %8s %8s %8s %8s  %s" domain sinks earliest latest skew limit result]
foreach clock $domains {
  if {![llength $sinks($clock)]} {
    say [format "  %-8s %7d %8s %8s %8s %8s  %s" $clock 0 - - - $skew_limit "[judge 0] (empty domain)"]
    continue
  }
  lassign [spread [lmap pin $sinks($clock) { arrival $pin }]] low mean high
  set skew [expr {$high - $low}]
  say [format "  %-8s %7d %8s %8s %8s %8s  %s" $clock [llength $sinks($clock)] [ns $low] [ns $high] [ns $skew] \
    $skew_limit [judge [expr {$skew <= $skew_limit}]]]
}
say

# Skew on crossing paths. The timer gives the crossing endpoints, and every launch register in an endpoint's
# fan-in is paired with it, so each pair of registers that crossing paths join counts as one path.
puts "pairing the registers of crossing paths"
say "Skew on crossing paths (capture minus launch arrival, one path for each register pair)"
say [format "  %-8s %-8s %9s %8s %8s %8s %8s  %s" launch capture paths least greatest worst limit result]
set family {mclk mclk_d2 mclk_d4}
set crossing_pairs 0
foreach launch $family {
  foreach capture $family {
    if {$launch eq $capture} continue
    set endpoints {}
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min_max \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      dict set endpoints [get_full_name $endpoint] [list $endpoint [get_property $path endpoint_clock_pin]]
    }
    set skews {}
    set unmeasured 0
    dict for {name objects} $endpoints {
      lassign $objects endpoint clock_pin
      set captured [arrival $clock_pin]
      if {$captured eq ""} { incr unmeasured; continue }
      foreach start [get_fanin -to $endpoint -flat -startpoints_only] {
        set start_name [get_full_name $start]
        if {![info exists clock_of($start_name)] || $clock_of($start_name) ne $launch} continue
        lappend skews [expr {$captured - [arrival $start]}]
      }
    }
    incr crossing_pairs [llength $skews]
    if {$unmeasured} {
      say [format "  %-8s %-8s %9d %8s %8s %8s %8s  %s" $launch $capture [llength $skews] - - - $crossing_limit \
        "[judge 0] ($unmeasured capture clock pins without arrival)"]
    } elseif {![llength $skews]} {
      say [format "  %-8s %-8s %9d %8s %8s %8s %8s  %s" $launch $capture 0 - - - $crossing_limit "info (no paths)"]
    } else {
      lassign [spread $skews] low mean high
      set worst [expr {abs($low) > abs($high) ? $low : $high}]
      say [format "  %-8s %-8s %9d %8s %8s %8s %8s  %s" $launch $capture [llength $skews] [ns $low] [ns $high] \
        [ns $worst] $crossing_limit [judge [expr {abs($worst) <= $crossing_limit}]]]
    }
  }
}
if {!$crossing_pairs} {
  say "  no crossing path was found: [judge 0]"
}
say

# SRAM clock lead over the registers that capture its read data
puts "measuring the SRAM clock leads"
say "SRAM clock lead over its pin-edge registers (register minus SRAM arrival)"
say [format "  %-42s %9s %8s %8s %8s %8s %11s  %s" "clock pin" registers arrival least mean greatest window result]
foreach macro [lsort [dict keys $macro_insts]] {
  set outputs {}
  set clock_pins {}
  foreach pin [get_pins -of_objects [dict get $macro_insts $macro] -filter "direction == output"] {
    foreach edge [get_timing_edges -to $pin] {
      set from [get_property $edge from_pin]
      if {[get_property $from is_register_clock]} {
        dict lappend outputs [get_full_name $from] $pin
        dict set clock_pins [get_full_name $from] $from
      }
    }
  }
  set measured 0
  dict for {clock_name pins} $outputs {
    if {![info exists clock_of($clock_name)]} continue
    set clock_pin [dict get $clock_pins $clock_name]
    set leads {}
    foreach endpoint [get_fanout -from $pins -flat -endpoints_only] {
      set inst [get_full_name [$endpoint instance]]
      if {[dict exists $macro_insts $inst] || ![info exists register_clock($inst)]} continue
      set register $register_clock($inst)
      if {$clock_of([get_full_name $register]) ne $clock_of($clock_name)} continue
      lappend leads [expr {[arrival $register] - [arrival $clock_pin]}]
    }
    if {![llength $leads]} continue
    incr measured
    lassign [spread $leads] low mean high
    set ok [expr {$low >= $sram_lead_min && $high <= $sram_lead_max}]
    say [format "  %-42s %9d %8s %8s %8s %8s %11s  %s" $clock_name [llength $leads] [ns [arrival $clock_pin]] \
      [ns $low] [ns $mean] [ns $high] "$sram_lead_min to $sram_lead_max" [judge $ok]]
  }
  if {!$measured} {
    say [format "  %-42s %9d %8s %8s %8s %8s %11s  %s" $macro 0 - - - - "$sram_lead_min to $sram_lead_max" \
      "[judge 0] (no pin-edge registers)"]
  }
}
if {![dict size $macro_insts]} {
  say "  no SRAM clock pin was found: [judge 0]"
}
say

# Forwarded clocks against the port registers of their interfaces
say "Forwarded clocks (port minus mean register arrival)"
say [format "  %-8s %-30s %9s %8s %8s %10s  %s" port registers count port mean difference result]
foreach {port clock ports side} {adc_clk mclk_d2 {adc_data* adc_valid} capture dds_clk mclk_d4 dds_ftw* launch} {
  set registers {}
  if {$side eq "capture"} {
    foreach endpoint [get_fanout -from [get_ports $ports] -flat -endpoints_only] {
      set inst [get_full_name [$endpoint instance]]
      if {[info exists register_clock($inst)]} {
        dict set registers [get_full_name $register_clock($inst)] $register_clock($inst)
      }
    }
  } else {
    foreach start [get_fanin -to [get_ports $ports] -flat -startpoints_only] {
      if {[info exists clock_of([get_full_name $start])]} { dict set registers [get_full_name $start] $start }
    }
  }
  set registers [dict filter $registers script {name pin} { expr {$clock_of($name) eq $clock} }]
  set at_port [arrival [sta::find_pin $port]]
  set label "$side of [join $ports { }]"
  if {![dict size $registers] || $at_port eq ""} {
    say [format "  %-8s %-30s %9d %8s %8s %10s  %s" $port $label 0 - - - "[judge 0] (not measured)"]
    continue
  }
  lassign [spread [lmap pin [dict values $registers] { arrival $pin }]] low mean high
  say [format "  %-8s %-30s %9d %8s %8s %10s  %s" $port $label [dict size $registers] [ns $at_port] [ns $mean] \
    [ns [expr {$at_port - $mean}]] info]
}
say

# Cell count and utilization. The clock muxes are the divided clocks' roots, so count them with the gates.
dict for {pin clock} $root_pins {
  if {[string first / $pin] >= 0} {
    dict set clock_cells [[sta::sta_to_db_inst [[sta::find_pin $pin] instance]] getName] gate
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds {flops "flops" clock_buffers "clock buffers and inverters" clock_gates "clock gates and muxes"
  buffers "buffers" inverters "inverters" ties "tie cells" antennas "antenna diodes" spares "spare cells"
  logic "other logic" macros "SRAM macros" fill "fill and decap" taps "well taps"}
foreach {kind label} $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
array set master_kind {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists master_kind($master_name)]} {
    set type [$master getType]
    set lib_cell [get_lib_cells -quiet */$master_name]
    if {$type eq "BLOCK"} {
      set master_kind($master_name) macros
    } elseif {$type eq "CORE_SPACER"} {
      set master_kind($master_name) fill
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      set master_kind($master_name) taps
    } elseif {$type eq "CORE_ANTENNACELL"} {
      set master_kind($master_name) antennas
    } elseif {[string match CORE_TIE* $type] || [string match *tie* $master_name]} {
      set master_kind($master_name) ties
    } elseif {[dict exists $flop_masters $master_name]} {
      set master_kind($master_name) flops
    } elseif {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
      set master_kind($master_name) buffers
    } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
      set master_kind($master_name) inverters
    } else {
      set master_kind($master_name) logic
    }
  }
  set kind $master_kind($master_name)
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    set kind spares
  }
  if {[dict exists $clock_cells [$inst getName]]} {
    set kind [expr {[dict get $clock_cells [$inst getName]] eq "gate" ? "clock_gates" : "clock_buffers"}]
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set cell_count 0
set cell_area 0.0
foreach {kind label} $kinds {
  if {$kind in {macros fill taps}} continue
  incr cell_count $count($kind)
  set cell_area [expr {$cell_area + $area($kind)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

say "Cells"
say [format "  %-28s %9s %14s" kind count "area (um2)"]
foreach {kind label} $kinds {
  if {$kind eq "macros"} {
    say [format "  %-28s %9d %14.1f" "standard cells" $cell_count $cell_area]
  }
  say [format "  %-28s %9d %14.1f" $label $count($kind) $area($kind)]
}
say
say "Utilization"
say [format "  %-28s %14.1f" "standard cells (um2)" $cell_area]
say [format "  %-28s %14.1f" "macros (um2)" $area(macros)]
say [format "  %-28s %14.1f" "core (um2)" $core_area]
say [format "  %-28s %13.1f%%" "utilization" [expr {100.0 * ($cell_area + $area(macros)) / $core_area}]]
say

say "corner $corner: $checks checks, $missed missed"
close $report
