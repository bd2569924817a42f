# CMCU sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size: about 31,000 cells at four channels in the statement of work
cells = 31000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks: 122.76 MHz and its divided clocks, 50 MHz AHB clock
[[timing.clock]]
name = "mclk"
modes = ["func"]
period_ns = 8.146
uncertainty_ns = [0.05, 0.245]

[[timing.clock]]
name = "mclk_d2"
modes = ["func"]
period_ns = 16.292
uncertainty_ns = [0.05, 0.489]

[[timing.clock]]
name = "mclk_d4"
modes = ["func"]
period_ns = 32.584
uncertainty_ns = [0.05, 0.978]

# divided clocks forwarded to the ADC and the DDS
[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 16.292
uncertainty_ns = [0.05, 0.489]

[[timing.clock]]
name = "dds_clk"
modes = ["func"]
period_ns = 32.584
uncertainty_ns = [0.05, 0.978]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# baseband bus pass-through
[[timing.port]]
name = ["bb_in*"]
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = ["bb_out*"]
modes = ["func"]
output_pct = [0, 45]

# ADC samples on mclk_d2, against the forwarded adc_clk
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_pct = [0, 40]

# DDS tuning word on mclk_d4, against the forwarded dds_clk
[[timing.port]]
name = ["dds_*"]
modes = ["func"]
output_pct = [0, 50]

# AHB-Lite on hclk
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_pct = [0, 55]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func"]
output_pct = [0, 55]

# scan ports and every other timed port in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: worst channel update over all bench runs
[[goal]]
figure = "bench_max_update_cycles"
max = 320

# outline fixed at RTL freeze: 52% utilization, twice as wide as high
[[goal]]
figure = "die_area_um2"
min = 3780000
max = 3786400

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
