# Timing model in use at a chip level
foreach variable {VIEW_LIB VIEW_NETLIST USE_OUT} {
  if {![info exists ::env($variable)]} { error "$variable is not set" }
}

# Load the model under a top that wires every pin to a port of the same name
read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_NETLIST)
link_design chip

# Clocks as the integration guide gives them
create_clock -name mclk -period 8.146 [get_ports mclk]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_generated_clock -name adc_clk -source [get_ports mclk] -divide_by 2 [get_pins u_cmcu/adc_clk]
create_generated_clock -name dds_clk -source [get_ports mclk] -divide_by 4 [get_pins u_cmcu/dds_clk]
set_propagated_clock [all_clocks]
set_load 0.010 [all_outputs]

# Zero port delays against each port's own clock
set inputs {bb_in[0] mclk bb_in[63] mclk adc_data[0] adc_clk adc_data[41] adc_clk adc_valid adc_clk
  haddr[0] hclk hwdata[31] hclk hsel hclk hready hclk}
set outputs {bb_out[0] mclk bb_out[63] mclk dds_ftw[0] dds_clk dds_ftw[47] dds_clk hrdata[0] hclk hrdata[31] hclk
  hreadyout hclk irq hclk}
foreach {port clock} $inputs {
  set_input_delay 0.0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
  set_output_delay 0.0 -clock $clock [get_ports $port]
}
set out [open $::env(USE_OUT) w]

proc worst_slack {option port side} {
  set path [lindex [find_timing_paths $option [get_ports $port] -path_delay $side] 0]
  if {$path eq ""} { error "no $side path at $port" }
  return $path
}

# Clock arrival at a pin of the model, counted from the mclk edge
proc clock_arrival {pin edge} {
  if {$pin in {mclk hclk}} { return 0.0 }
  set time [get_property [get_pins u_cmcu/$pin] arrival_max_$edge]
  if {$edge eq "fall"} {
    set time [expr {$time - [get_property [get_clocks $pin] period] / 2.0}]
  }
  return $time
}

# Setup and hold as the chip's timer sees them
foreach {port clock} $inputs {
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set setup [get_property [worst_slack -${edge}_from $port max] slack]
    set hold [get_property [worst_slack -${edge}_from $port min] slack]
    puts $out [format "setup %s %s %s %.5f" $port $clock $edge [expr {$period - $setup}]]
    puts $out [format "hold %s %s %s %.5f" $port $clock $edge [expr {-$hold}]]
  }
}

# Clock-to-output against the related clock pin
foreach {port clock} $outputs {
  foreach edge {rise fall} {
    set path [worst_slack -${edge}_to $port max]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts $out [format "delay %s %s %s %.5f" $port $clock $edge [expr {$arrival - [clock_arrival $clock rise]}]]
  }
}

# Forwarded clocks from the mclk pin
foreach port {adc_clk dds_clk} {
  foreach edge {rise fall} {
    puts $out [format "delay %s mclk %s %.5f" $port $edge [clock_arrival $port $edge]]
  }
}
close $out
puts "wrote $::env(USE_OUT)"
