# CMCU functional mode

# Find the bypass mux output that drives a forwarded clock port, through any port buffers
proc clock_mux_output {port} {
  set net [get_nets $port]
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_mux2_* $master]} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf|clkbuf)} $master]} {
      error "no clock mux found behind port $port"
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

# mclk family
set mclk_period 8.146
create_clock -name mclk -period $mclk_period [get_ports mclk]

# Define the divided clocks on the bypass mux outputs. A generated clock on the divider register's own output
# stops the clock tree builder.
set d2_mux [clock_mux_output adc_clk]
set d4_mux [clock_mux_output dds_clk]
create_generated_clock -name mclk_d2 -source [get_ports mclk] -master_clock mclk -divide_by 2 $d2_mux
create_generated_clock -name mclk_d4 -source [get_ports mclk] -master_clock mclk -divide_by 4 $d4_mux

# Forwarded clocks, so that the ADC and DDS interfaces count from their own pins
create_generated_clock -name adc_clk -source $d2_mux -master_clock mclk_d2 -divide_by 1 [get_ports adc_clk]
create_generated_clock -name dds_clk -source $d4_mux -master_clock mclk_d4 -divide_by 1 [get_ports dds_clk]

# hclk
set hclk_period 20.0
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Uncertainty, 3% of each period for setup, rounded up to the picosecond
foreach {clock period} [list mclk $mclk_period mclk_d2 [expr {2 * $mclk_period}] mclk_d4 [expr {4 * $mclk_period}] \
                          adc_clk [expr {2 * $mclk_period}] dds_clk [expr {4 * $mclk_period}] hclk $hclk_period] {
  set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks $clock]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the test controls at functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Baseband bus
set bus_delay [expr {0.45 * $mclk_period}]
set_input_delay {*}[at_mean_arrival mclk] -max $bus_delay [get_ports bb_in*]
set_input_delay {*}[at_mean_arrival mclk] -min 0.0 [get_ports bb_in*]
set_output_delay {*}[at_mean_arrival mclk] -max $bus_delay [get_ports bb_out*]
set_output_delay {*}[at_mean_arrival mclk] -min 0.0 [get_ports bb_out*]

# ADC samples against the forwarded adc_clk
set adc_delay [expr {0.40 * 2 * $mclk_period}]
set_input_delay {*}[at_mean_arrival adc_clk] -max $adc_delay [get_ports {adc_data* adc_valid}]
set_input_delay {*}[at_mean_arrival adc_clk] -min 0.0 [get_ports {adc_data* adc_valid}]

# DDS tuning word against the forwarded dds_clk
set dds_delay [expr {0.50 * 4 * $mclk_period}]
set_output_delay {*}[at_mean_arrival dds_clk] -max $dds_delay [get_ports dds_ftw*]
set_output_delay {*}[at_mean_arrival dds_clk] -min 0.0 [get_ports dds_ftw*]

# AHB-Lite
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set ahb_delay [expr {0.55 * $hclk_period}]
set_input_delay {*}[at_mean_arrival hclk] -max $ahb_delay $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 $ahb_inputs
set_output_delay {*}[at_mean_arrival hclk] -max $ahb_delay $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0.0 $ahb_outputs

# Hold the scan inputs at 0. They feed only the scan flops' data inputs, which scan_en selects in the shift mode
# alone, so their value does not matter here, and the shift constraints time them against the scan clocks.
set_case_analysis 0 [get_ports {scan_in*}]

# Asynchronous crossings and reset inputs
set crossing_bound 8.0

# mrst_n and hresetn assert asynchronously and release through the reset synchronizers. Bound their wires to one
# mclk period and leave out hold, which the synchronizers make irrelevant.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {mrst_n hresetn}]
set_false_path -hold -from [get_ports {mrst_n hresetn}]

# hclk is asynchronous to the mclk family. Every path between hclk and mclk ends on a two-flop synchronizer or on
# held data that a synchronized handshake qualifies, so bound the skew between bits to one mclk period and leave out
# hold.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks mclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks hclk]
