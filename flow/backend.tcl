# Back-end settings
set backend_threads [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : 8}]

# Open the previous stage's database with the back-end threads, the constraints on the built clock tree and the
# cells that repair must not use. Options: -constraints (the functional SDC by default), -spef (a prefix whose slow
# and fast SPEF are read ahead of the constraints, as sign-off does, so that the port budgets take the same reference
# register) and -clocks ideal (before the tree is built).
proc open_backend_stage {name args} {
  global backend_threads func_sdc dont_use_cells
  array set option [list -constraints $func_sdc -spef "" -clocks propagated]
  array set option $args
  open_stage $name
  set_thread_count $backend_threads
  if {$option(-spef) ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner $option(-spef).$corner.spef
    }
  }
  set ::clock_tree_built [expr {$option(-clocks) eq "propagated"}]
  read_constraints $option(-constraints)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $dont_use_cells
}

# Clock tree (8_cts)
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_buffer_distance 500
set clock_layers Metal3-Metal5
set clock_estimate_layers {Metal5 Metal4}
set clock_trunk_ndr {width 2 spacing 2}
set cts_delay_buffer sg13g2_buf_4
set sram_lead_window {0.1 0.4}
# Routed lead of each SRAM clock over its earliest pin-edge register at the slow corner. The fast corner's lead is
# about 0.45 of the slow one, so the window leaves 0.22 to 0.40 ns here, and the band of 0.25 to 0.37 ns keeps
# 0.03 ns inside it.
set sram_lead 0.31
set sram_lead_tolerance 0.06
# Routed minus estimated lead of each SRAM's branch, added to the estimate to predict the routed lead: the lead at
# global routing less the estimate in trial r15t, less the 0.015 ns by which global routing overstated the routed
# lead in r14. The earlier taps of r13 and r14 had offsets of the other sign (-0.004 to -0.069 ns), because their
# SRAMs hung on distant tree nets.
set sram_lead_offset {
  u_history.u_hist[0].u_macro 0.024
  u_history.u_hist[1].u_macro 0.028
  u_history.u_hist[2].u_macro 0.021
  u_kalman.u_kram_a.u_macro 0.048
  u_kalman.u_kram_b.u_macro 0.061
  u_steer_log.u_log.u_macro 0.060
}
# Time by which the SRAM clock pins arrive before the latest other mclk register on the tree's estimate. The clock
# report's mclk skew (limit 0.6 ns) runs from the earliest sink, an SRAM clock pin, to the latest register; the 0.15 ns
# left is for the clock-pin slew buffers added after the branches and the spread of routing. In run r15 the branches
# were hung at the mean register arrival, and the earliest SRAM clock pin routed 0.72 ns before the latest register.
set sram_skew_reserve 0.45
# Tolerance of the branch registers' mean arrival about its target, below which the branch root gets a pad
set sram_branch_tolerance 0.06
set sram_root_buffer sg13g2_buf_8
set sram_branch_buffer sg13g2_buf_8
set sram_leaf_buffer sg13g2_buf_4
set sram_trim_buffer sg13g2_buf_8
set port_clock_buffer sg13g2_buf_8
set mclk_insertion_limit 2.7
# Register clock pins over 0.095 ns on the tree's estimate get a buffer of their own. The three pins that broke the
# ECO stage's 0.150 ns limit after routing in runs r13 and r14 read 0.099 to 0.119 ns here, while the median pin
# routed within 2% of its estimate.
set cts_clock_slew_limit 0.095
set cts_slew_buffer sg13g2_buf_4
# Hold margin of the repairs after the tree and at global routing. From the tree to the routed database of r13 and
# r14, fast-corner hold fell by 0.077 ns at the 99th percentile of the 9,388 endpoints under 0.25 ns, and by 0.066 to
# 0.11 ns on the six that failed; from global routing it fell by 0.049 ns at the 99th percentile and by 0.05 to 0.07 ns
# on those six. The routed repair in the ECO stage uses 0.10 ns too.
set route_hold_margin 0.10
set divided_insertion_limit 3.0

# Collect the latest rising arrival at every register and macro clock pin, as {clock corner} -> {pin ns ...}
proc clock_sink_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [sta::get_full_name $pin]
    foreach vertex [$pin vertices] {
      set latest {}
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
        set time [expr {[$path arrival] * 1e9}]
        if {![dict exists $latest "$clock $corner"] || $time > [dict get $latest "$clock $corner"]} {
          dict set latest "$clock $corner" $time
        }
      }
      $paths finish
      dict for {key time} $latest { dict lappend found $key $name $time }
    }
  }
  return $found
}

# Latest rising arrival of a clock at one pin and corner, in ns, or "" where it does not reach. The arrivals must be
# up to date (sta::worst_slack_cmd after a change).
proc clock_arrival_at {pin_name clock corner} {
  set latest ""
  foreach vertex [[sta::get_pin_error pin $pin_name] vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]} continue
      if {$path_corner ne $corner || $path_clock ne $clock} continue
      set time [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
  }
  return $latest
}

# Write insertion and spread of every clock at both corners, registers and macros apart. The divider registers
# are part of the divided clocks' source paths and are left out of mclk.
proc report_insertion {file} {
  global sram_masters
  set skip [lmap entry [dict values [clock_dividers]] {[lindex $entry 1] getName}]
  set arrivals [clock_sink_arrivals]
  set out [open $file w]
  puts $out [format "%-8s %-5s %-6s %6s %7s %7s %7s %7s" clock corner sinks count min mean max spread]
  foreach key [lsort [dict keys $arrivals]] {
    lassign $key clock corner
    set groups {registers {} macros {}}
    foreach {pin time} [dict get $arrivals $key] {
      if {[file dirname $pin] in $skip} continue
      set cell [[[[sta::sta_to_db_pin [sta::find_pin $pin]] getInst] getMaster] getName]
      dict lappend groups [expr {$cell in $sram_masters ? "macros" : "registers"}] $time
    }
    dict for {group times} $groups {
      if {![llength $times]} continue
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%-8s %-5s %-9s %5d %7.3f %7.3f %7.3f %7.3f" $clock $corner $group [llength $times] \
                   $low $mean $high [expr {$high - $low}]]
    }
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}


# Write the worst and total negative slack of each clock at each corner, for setup and hold
proc report_clock_summary {file} {
  suppress_message STA 1010
  set out [open $file w]
  puts $out [format "%-8s %-5s %-5s %9s %10s %7s" clock corner check wns tns failing]
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    foreach corner {slow fast} {
      foreach {check side} {setup max hold min} {
        set worst none
        foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -corner $corner -group_path_count 1] {
          set worst [format %.3f [get_property $path slack]]
        }
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -corner $corner -slack_max 0 \
                        -group_path_count 100000 -endpoint_path_count 1] {
          set total [expr {$total + [get_property $path slack]}]
          incr failing
        }
        puts $out [format "%-8s %-5s %-5s %9s %10.3f %7d" $clock $corner $check $worst $total $failing]
      }
    }
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}

# Count the pins that break a slew, capacitance or fanout limit at one corner
proc count_violators {check corner} {
  sta::redirect_string_begin
  report_check_types -scenes $corner -$check -violators
  set text [sta::redirect_string_end]
  return [regexp -all {\(VIOLATED\)} $text]
}

# Write the limit violations and the worst and total negative slack of each corner, and return them as
# corner -> column -> value
proc report_limits_and_slack {file} {
  suppress_message STA 1010
  set columns {slew cap fanout setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing}
  set figures {}
  set out [open $file w]
  puts $out [format "%-5s %6s %6s %6s %9s %10s %8s %9s %10s %8s" corner {*}$columns]
  foreach corner {slow fast} {
    set row {}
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
    puts $out [format "%-5s %6d %6d %6d %9.3f %10.3f %8d %9.3f %10.3f %8d" $corner {*}$row]
    foreach column $columns value $row {
      dict set figures $corner $column $value
    }
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
  return $figures
}

# Global route (9_global_route)
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30
set antenna_split_buffer sg13g2_buf_4

# Detailed route (10_detail_route)
set antenna_rounds 3

# Finish (11_finish)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform_dir/rcx_patterns.rules

# The platform has one set of extraction rules. Scale it to the maximum RC at the slow corner and the minimum at the
# fast one, about 11% from nominal as in sign-off.
set rc_scale(slow) 1.11
set rc_scale(typ) 1.0
set rc_scale(fast) 0.89

# Extract the routed wires, and write and read a SPEF for each corner
proc extract_corners {prefix} {
  global rcx_rules rc_scale
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  foreach corner {slow typ fast} {
    # Each adjust_rc scales the extracted values afresh, not the previous adjustment
    adjust_rc -res_factor $rc_scale($corner) -cc_factor $rc_scale($corner) -gndc_factor $rc_scale($corner)
    write_spef $prefix.$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $prefix.$corner.spef
  }
}

# Return the nets whose drivers the loaded parasitics annotate only in part: nets whose wires do not reach all their
# pins. Run r12's ECO passes left such clock nets open with no routing violation, and sign-off's parasitics check
# found them; OpenSTA names them the same way on the flow's own extraction.
proc partly_annotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set nets {}
  set in_section 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set in_section 1
      continue
    }
    if {[regexp {^Found } $line]} {
      set in_section 0
      continue
    }
    if {!$in_section || ![regexp {^ (\S+)$} $line -> driver]} continue
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL" || $pin eq ""} {
      set port [sta::find_port $driver]
      if {$port eq "NULL" || $port eq ""} { error "no pin or port $driver in the parasitic annotation report" }
      set net [get_nets -of_objects [get_ports $driver]]
    } else {
      set net [get_nets -of_objects $pin]
    }
    lappend nets [get_full_name $net]
  }
  return [lsort -unique $nets]
}

# Nets from each divider register to its bypass mux, which the clock tree stage keeps from timing repair
proc divider_nets {} {
  set names {}
  dict for {clock entry} [clock_dividers] {
    foreach inst [lindex $entry 2] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
      }
    }
  }
  return $names
}

# Repair antennas, with the divider nets opened for diodes and kept from timing repair again afterwards
proc repair_antennas_with_dividers {args} {
  set nets [get_nets [divider_nets]]
  unset_dont_touch $nets
  repair_antennas {*}$args
  set_dont_touch $nets
}

