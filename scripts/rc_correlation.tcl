# Wire RC correlation
source flow/settings.tcl
source flow/backend.tcl
set max_threads 4
set view $::env(RC_VIEW)
set out_dir $::env(RC_OUT)
set path_count [expr {[info exists ::env(RC_PATHS)] ? $::env(RC_PATHS) : 200}]
set routed_db [expr {[info exists ::env(RC_ROUTED_DB)] ? $::env(RC_ROUTED_DB) : "final"}]
file mkdir $out_dir

# Open the view. The routed view is timed as the finish stage times it, and the placed view as the detailed
# placement stage does, with ideal clocks and scan_en free.
switch $view {
  routed {
    read_liberty_corners
    read_db $build_dir/$routed_db.odb
    set_layer_rc_from_platform
  }
  global - steiner { open_stage 9_global_route }
  placed { open_stage 7_place }
  default { error "unknown view $view" }
}
set_thread_count $max_threads
if {$view ne "placed"} { set ::clock_tree_built 1 }
read_constraints $func_sdc
if {$view eq "placed"} {
  free_scan_enable
} else {
  set_propagated_clock [all_clocks]
}

# Set the wire RC variant. The platform's is the flow's own and fitted is flow/layer_rc.tcl. The others take one
# step from the platform's values towards it, or one step past it.
set variant [expr {[info exists ::env(RC_VARIANT)] ? $::env(RC_VARIANT) : "platform"}]
puts "wire RC variant $variant"

proc platform_rc {} {
  global platform_dir
  set layers {}
  set vias {}
  set in [open $platform_dir/setRC.tcl]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
      dict set layers $layer [list $res $cap]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via res]} {
      lappend vias $via $res
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
      set wire($kind) [list $res $cap]
    }
  }
  close $in
  return [list $layers $vias $wire(signal) $wire(clock)]
}

# The stage opening has set the fitted values of flow/layer_rc.tcl inside a procedure; source it here as well, so that
# its nominal values and corner scales are at hand for the variants
source flow/layer_rc.tcl
lassign [platform_rc] platform_layers platform_vias platform_signal platform_clock
switch $variant {
  fitted {}
  platform {
    apply_wire_rc $platform_layers $platform_vias $platform_signal $platform_clock {slow 1.0 typ 1.0 fast 1.0}
  }
  unscaled {
    apply_wire_rc $layer_rc_nominal $via_res_nominal $signal_rc_nominal $clock_rc_nominal {slow 1.0 typ 1.0 fast 1.0}
  }
  scaled {
    apply_wire_rc $platform_layers $platform_vias $platform_signal $platform_clock $layer_rc_scale
  }
  metal5 {
    dict set platform_layers Metal5 [dict get $layer_rc_nominal Metal5]
    apply_wire_rc $platform_layers $platform_vias $platform_signal $platform_clock $layer_rc_scale
  }
  bundled {
    dict set layer_rc_nominal Metal5 [list [lindex [dict get $layer_rc_nominal Metal5] 0] $::env(RC_BUNDLED_METAL5)]
    apply_wire_rc $layer_rc_nominal $via_res_nominal $signal_rc_nominal $clock_rc_nominal $layer_rc_scale
  }
  default { error "unknown wire RC variant $variant" }
}

# Load the parasitics. The reloaded guides miss some pins, whose EST-0026 warnings are silenced here; the report
# counts those pins from the estimate's SPEF.
suppress_message EST 26
switch $view {
  routed {
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/$routed_db.$corner.spef
    }
  }
  global { estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef }
  steiner { estimate_parasitics -placement -spef_file $out_dir/estimate.spef }
  placed { estimate_parasitics -placement }
}
puts "parasitics of the $view view loaded"

# Report the slack by clock
report_clock_summary $out_dir/summary.txt
if {$view eq "placed" || $variant ni {platform fitted}} {
  puts "$view view, variant $variant: summary only"
  exit
}

# Pick the worst setup endpoints at the slow corner from the extracted view, and time the same paths elsewhere
proc path_stages {path} {
  set stages {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [$pin net]
    lappend stages [list [get_full_name $pin] [get_property $pin direction] \
                      [expr {$net eq "NULL" ? "-" : [get_full_name $net]}] [get_property $point arrival]]
  }
  return $stages
}

proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "-" : [get_name $clock]}
}

proc write_path {out rank path} {
  set start_pin [get_full_name [get_property $path startpoint]]
  set launch [clock_name [get_property $path startpoint_clock]]
  set capture [clock_name [get_property $path endpoint_clock]]
  set launch_arrival "-"
  set capture_arrival "-"
  set clock_pin [get_property $path endpoint_clock_pin]
  if {$launch ne "-" && [string first / $start_pin] >= 0} {
    set register_clock_pin [lindex [get_pins -quiet -of_objects [[get_property $path startpoint] instance] \
                                      -filter "is_clock"] 0]
    if {$register_clock_pin ne ""} {
      set launch_arrival [clock_arrival_at [get_full_name $register_clock_pin] $launch slow]
    }
  }
  if {$capture ne "-" && $clock_pin ne "" && $clock_pin ne "NULL"} {
    set capture_arrival [clock_arrival_at [get_full_name $clock_pin] $capture slow]
  }
  set stages [path_stages $path]
  set slack [get_property $path slack]
  set arrival [lindex $stages end end]
  puts $out [join [list path $rank $slack $arrival [expr {$arrival + $slack}] $launch $capture $launch_arrival \
                     $capture_arrival] "\t"]
  foreach stage $stages {
    puts $out [join [concat stage $rank $stage] "\t"]
  }
}

suppress_message STA 1010
set out [open $out_dir/paths.tsv w]
if {$view eq "routed"} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count $path_count -endpoint_path_count 1 \
               -slack_max 1e9]
  set paths [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $paths]
  set rank 0
  foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
    write_path $out [incr rank] $path
  }
  puts "wrote the $rank worst setup paths at the slow corner"
} else {
  set in [open $::env(RC_ROUTED)/paths.tsv]
  set routed_paths {}
  foreach line [split [read $in] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "stage"} { dict lappend routed_paths [lindex $fields 1] [lindex $fields 2] }
  }
  close $in
  set missed 0
  dict for {rank pins} $routed_paths {
    set through {}
    foreach pin [lrange $pins 1 end-1] {
      lappend through -through [get_pins $pin]
    }
    set found [find_timing_paths -path_delay max -corner slow -from [get_pins [lindex $pins 0]] {*}$through \
                 -to [get_pins [lindex $pins end]]]
    if {![llength $found]} {
      incr missed
      continue
    }
    write_path $out $rank [lindex $found 0]
  }
  puts "timed [expr {[dict size $routed_paths] - $missed}] of the routed paths, $missed not found"
}
close $out

# Measure the pin spread of every net
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
proc net_hpwl {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} { return 0.0 }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {double($width + $height) / $dbu}
}

# Measure the routed length and vias of a net by layer
set metal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cut_layers {Via1 Via2 Via3 Via4 TopVia1 TopVia2}

# Reuse one decoder for every net. Creating and deleting one for each net ended openroad on a double free.
set decoder [odb::dbWireDecoder]
proc routed_lengths {net} {
  global dbu decoder
  set lengths {}
  set vias {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return [list $lengths $vias] }
  $decoder begin $wire
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
      lassign $point x y
      if {[llength $last]} {
        lassign $last last_x last_y
        set length [expr {double(abs($x - $last_x) + abs($y - $last_y)) / $dbu}]
        set layer [[$decoder getLayer] getName]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
      }
      set last [list $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict incr vias [[[[$decoder getTechVia] getBottomLayer] getUpperLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      dict incr vias [[[[$decoder getVia] getBottomLayer] getUpperLayer] getName]
    }
  }
  return [list $lengths $vias]
}

# Measure the guide length of a net by layer, from gcell centre to gcell centre as the estimate takes it
proc guide_lengths {net} {
  global dbu
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set width [$box dx]
    set height [$box dy]
    set length [expr {double(abs($width - $height)) / $dbu}]
    set layer [[$guide getLayer] getName]
    dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
  }
  return $lengths
}

# Write one row per signal and clock net. The Steiner view has the guides of the global view, and the variants have
# the same wires, so they write none.
if {$view eq "steiner" || $variant ne "platform"} {
  puts "$view view, variant $variant: no net rows"
  exit
}

set out [open $out_dir/nets.tsv w]
puts $out [join [concat net type pins ndr hpwl $metal_layers $cut_layers] "\t"]
set count 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} continue
  set rule [$net getNonDefaultRule]
  set ndr [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  if {$view eq "routed"} {
    lassign [routed_lengths $net] lengths vias
  } else {
    set lengths [guide_lengths $net]
    set vias {}
  }
  set row [list [$net getName] $type $pins $ndr [format %.3f [net_hpwl $net]]]
  foreach layer $metal_layers {
    lappend row [format %.3f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]]
  }
  foreach layer $cut_layers {
    lappend row [expr {[dict exists $vias $layer] ? [dict get $vias $layer] : 0}]
  }
  puts $out [join $row "\t"]
  incr count
}
close $out
puts "wrote $count nets of the $view view"
