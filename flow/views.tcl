# Timing model of one corner
source flow/settings.tcl
source flow/handoff.tcl
set corner $::env(VIEW_CORNER)
set work_dir $build_dir/views/work
file mkdir $work_dir

# Load this corner alone. With several corners loaded, the fast view takes the slow clock-to-output and the
# generated clocks mix the corners' latencies.
open_final $corner func 1

# Write the model
set model $work_dir/cmcu_$corner.model.lib
write_timing_model -scene $corner -library_name cmcu_$corner -cell_name cmcu $model

# Take the load axis of the model's output tables
set in [open $model]
set text [read $in]
close $in
if {![regexp {lu_table_template\(template_1\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> axis]} {
  error "$model has no output load template"
}
set loads [lmap value [split $axis ,] { string trim $value }]

# The model leaves out every arc of the forwarded clocks' interfaces, so measure them here
set arcs [open $work_dir/cmcu_$corner.arcs w]
puts $arcs "corner $corner"
puts $arcs "loads $loads"
dict for {port master} $forwarded_clocks {
  puts $arcs "generated $port [lindex $master 0] [lindex $master 1]"
}

# Measure ADC setup and hold against the adc_clk pin, with the ADC launching at that pin
set adc_period [get_property [get_clocks adc_clk] period]
set_input_delay -clock adc_clk -max 0.0 [get_ports $adc_ports]
set_input_delay -clock adc_clk -min 0.0 [get_ports $adc_ports]
puts "measuring setup and hold of [llength [get_ports $adc_ports]] ADC inputs"
foreach port [get_ports $adc_ports] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set setup [port_slack from $name $edge max]
    set hold [port_slack from $name $edge min]
    if {$setup eq "" || $hold eq ""} {
      error "no timed path from $name"
    }
    puts $arcs "setup $name adc_clk ${edge}_constraint [format %.5f [expr {$adc_period - $setup}]]"
    puts $arcs "hold $name adc_clk ${edge}_constraint [format %.5f [expr {-$hold}]]"
  }
}

# Measure the forwarded clocks and the DDS outputs at each load of the model's axis. A load set after read_spef
# is timed wrongly until the SPEF is read again, so read it for every load.
set_output_delay -clock dds_clk -max 0.0 [get_ports $dds_ports]
set_output_delay -clock dds_clk -min 0.0 [get_ports $dds_ports]
set dds_pin [sta::find_pin dds_clk]
set dds_latency [get_property $dds_pin arrival_max_rise]
set swept [get_ports [list {*}$dds_ports {*}[dict keys $forwarded_clocks]]]
set table {}
foreach load $loads {
  puts "measuring the forwarded clocks and DDS outputs at $load pF"
  set_load $load $swept
  read_spef $build_dir/final.$corner.spef
  foreach port [dict keys $forwarded_clocks] {
    set pin [sta::find_pin $port]
    set half [expr {[get_property [get_clocks $port] period] / 2.0}]
    dict lappend table "$port mclk cell_rise" [format %.5f [get_property $pin arrival_max_rise]]
    dict lappend table "$port mclk cell_fall" [format %.5f [expr {[get_property $pin arrival_max_fall] - $half}]]
    dict lappend table "$port mclk rise_transition" [format %.5f [get_property $pin slew_max_rise]]
    dict lappend table "$port mclk fall_transition" [format %.5f [get_property $pin slew_max_fall]]
  }
  foreach port [get_ports $dds_ports] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    foreach edge {rise fall} {
      set path [lindex [find_timing_paths -from [get_clocks $dds_launch] -${edge}_to $port -path_delay max] 0]
      if {$path eq ""} {
        error "no timed path to $name"
      }
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      dict lappend table "$name dds_clk cell_$edge" [format %.5f [expr {$arrival - $dds_latency}]]
      dict lappend table "$name dds_clk ${edge}_transition" [format %.5f [get_property $pin slew_max_$edge]]
    }
  }
}
dict for {key values} $table {
  lassign $key port related quantity
  puts $arcs "delay $port $related $quantity $values"
}
close $arcs
puts "wrote $work_dir/cmcu_$corner.arcs"
