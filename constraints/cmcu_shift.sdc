# CMCU scan shift and capture mode

# Scan clocks; both dividers are bypassed, so every mclk-family register runs on mclk
set scan_period 40.0
create_clock -name mclk -period $scan_period [get_ports mclk]
create_clock -name hclk -period $scan_period [get_ports hclk]

# Forwarded clocks, mclk itself through the bypass muxes
create_generated_clock -name adc_clk -source [get_ports mclk] -master_clock mclk -divide_by 1 [get_ports adc_clk]
create_generated_clock -name dds_clk -source [get_ports mclk] -master_clock mclk -divide_by 1 [get_ports dds_clk]

# Uncertainty
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Select the dividers' bypass and the raw resets. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports at 40% of the scan period. The tester drives the resets like data in this mode.
set port_delay [expr {0.40 * $scan_period}]
set mclk_inputs [get_ports {mrst_n bb_in* adc_data* adc_valid scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set mclk_outputs [get_ports {bb_out* dds_ftw* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set hclk_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[7]}]
set hclk_outputs [get_ports {hrdata* hreadyout hresp irq scan_out[7]}]
set_input_delay {*}[at_mean_arrival mclk] -max $port_delay $mclk_inputs
set_input_delay {*}[at_mean_arrival mclk] -min 0.0 $mclk_inputs
set_output_delay {*}[at_mean_arrival mclk] -max $port_delay $mclk_outputs
set_output_delay {*}[at_mean_arrival mclk] -min 0.0 $mclk_outputs
set_input_delay {*}[at_mean_arrival hclk] -max $port_delay $hclk_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 $hclk_inputs
set_output_delay {*}[at_mean_arrival hclk] -max $port_delay $hclk_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0.0 $hclk_outputs

# hclk stays asynchronous to mclk in capture. Every register-to-register path between them ends on a two-flop
# synchronizer or on held data that a synchronized handshake qualifies, so bound the skew between bits and leave out
# hold. The bound names the registers, because with the clocks as its ends it would also take the port paths, which
# keep their port budgets above.
set crossing_bound 8.0
set mclk_registers [all_registers -clock mclk]
set hclk_registers [all_registers -clock hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from $hclk_registers -to $mclk_registers
set_false_path -hold -from $hclk_registers -to $mclk_registers
set_max_delay $crossing_bound -ignore_clock_latency -from $mclk_registers -to $hclk_registers
set_false_path -hold -from $mclk_registers -to $hclk_registers
