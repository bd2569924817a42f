# Port timing of the routed database for the view check
source flow/settings.tcl
source flow/handoff.tcl
set corner $::env(CHECK_CORNER)
set out_file $::env(CHECK_OUT)

# Time the database as the models were written, with the functional constraints' own port delays
open_final $corner func 1
set out [open $out_file w]
puts $out "corner $corner"

# Arrival of a clock edge at a pin, counted from that edge at the mclk or hclk pin
proc pin_arrival {name edge {side max}} {
  set pin [sta::find_pin $name]
  set time [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clock arrives at $name"
  }
  if {$edge eq "fall"} {
    set time [expr {$time - [get_property [get_clocks $name] period] / 2.0}]
  }
  return $time
}

# Worst path of one data edge between a port and the registers of a clock
proc worst_path {direction port edge clock side} {
  if {$direction eq "from"} {
    set paths [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
  } else {
    set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side]
  }
  if {![llength $paths]} {
    error "no $side path $direction $port with $clock"
  }
  return [lindex $paths 0]
}

# Input setup and hold against the related clock pin: the data delay into the block plus the setup, less the capture
# clock's lead over the related pin
set inputs {
  bb_in[0] mclk mclk  bb_in[63] mclk mclk
  adc_data[0] adc_clk mclk_d2  adc_data[41] adc_clk mclk_d2  adc_valid adc_clk mclk_d2
  haddr[0] hclk hclk  hwdata[31] hclk hclk  hsel hclk hclk  hready hclk hclk
}
foreach {port related capture} $inputs {
  set reference [pin_arrival $related rise]
  set early_reference [pin_arrival $related rise min]
  set period [get_property [get_clocks $capture] period]
  foreach edge {rise fall} {
    set path [worst_path from $port $edge $capture max]
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set end [get_property [lindex $points end] arrival]
    set required [expr {$end + [get_property $path slack]}]
    set setup [expr {$end - $start - ($required - $period) + $reference}]
    puts $out [format "setup %s %s %s %.5f" $port $related $edge $setup]

    set path [worst_path from $port $edge $capture min]
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set end [get_property [lindex $points end] arrival]
    set required [expr {$end - [get_property $path slack]}]
    set hold [expr {$required - $early_reference - ($end - $start)}]
    puts $out [format "hold %s %s %s %.5f" $port $related $edge $hold]
  }
}

# Clock-to-output at the constraints' 10 fF load, against the related clock pin
set outputs {
  bb_out[0] mclk mclk  bb_out[63] mclk mclk
  dds_ftw[0] dds_clk mclk_d4  dds_ftw[47] dds_clk mclk_d4
  hrdata[0] hclk hclk  hrdata[31] hclk hclk  hreadyout hclk hclk  irq hclk hclk
}
foreach {port related launch} $outputs {
  set reference [pin_arrival $related rise]
  foreach edge {rise fall} {
    set path [worst_path to $port $edge $launch max]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts $out [format "delay %s %s %s %.5f" $port $related $edge [expr {$arrival - $reference}]]
  }
}

# Forwarded clocks from the mclk pin
foreach port {adc_clk dds_clk} {
  foreach edge {rise fall} {
    puts $out [format "delay %s mclk %s %.5f" $port $edge [pin_arrival $port $edge]]
  }
}

# Earliest and latest clock arrival at the registers and macros that mclk and hclk clock themselves. The model's
# clock tree arcs leave out the registers of the divided clocks, whose latency the forwarded clocks' arcs carry.
foreach port {mclk hclk} {
  foreach edge {rise fall} {
    set times {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $port]] {
      if {[lmap clock [get_property $pin clocks] { get_name $clock }] ne $port} continue
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {[string is double -strict $late] && abs($late) < 1e6} {
        lappend times $early $late
      }
    }
    if {![llength $times]} {
      error "no register clock pin of $port"
    }
    if {$edge eq "fall"} {
      set half [expr {[get_property [get_clocks $port] period] / 2.0}]
      set times [lmap time $times { expr {$time - $half} }]
    }
    puts $out [format "tree %s min %s %.5f" $port $edge [tcl::mathfunc::min {*}$times]]
    puts $out [format "tree %s max %s %.5f" $port $edge [tcl::mathfunc::max {*}$times]]
  }
}
close $out
puts "wrote $out_file"
