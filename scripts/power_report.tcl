# Power at the typical corner
source flow/settings.tcl
source flow/handoff.tcl
set out_file $::env(POWER_OUT)
set input_activity 0.1

# Time the database as sign-off does, at the typical corner with its own parasitics
open_final typ func

# No activity from the testbench is annotated yet. Every data input toggles in one of ten mclk cycles with a duty of
# one half, and the timer carries that through the logic and registers.
set data_inputs [lmap port [all_inputs] { expr {[get_full_name $port] in {mclk hclk} ? [continue] : $port} }]
set_power_activity -input_ports $data_inputs -activity $input_activity -duty 0.5
puts "input activity $input_activity on [llength $data_inputs] data inputs"

# Report by group and for the SRAMs
sta::redirect_file_begin $out_file
puts "CMCU power at the typical corner ([file tail $cell_lib(typ)], SPEF final.typ.spef), functional mode"
puts "Activity: clocks from the constraints, data inputs toggling in $input_activity of the mclk cycles with a duty"
puts "of 0.5, carried through the logic by the timer. One supply, VDD at 1.20 V, and VSS its return."
puts ""
report_power
puts ""
report_power -instances [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"]
sta::redirect_file_end
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set line [format "VDD: %.2f mW, %.2f mA at 1.20 V" [expr {$total * 1e3}] [expr {$total / 1.2 * 1e3}]]
set report [open $out_file a]
puts $report "\n$line"
close $report
puts $line
