# Timing repair
source flow/settings.tcl
open_stage 5_stitch
read_constraints $func_sdc
free_scan_enable
check_constraints
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Move each reset synchronizer, with the test-mode reset mux behind it, to the centre of the reset pins that it
# drives, so that the reset tree that repair_design builds below starts there and reaches every sink within one
# clock period
set block [ord::get_db_block]
foreach name {u_clkrst.u_rst_m u_cdc.u_rst_h} {
  set sync [lindex [lmap inst [$block getInsts] {expr {[string match "$name.sync_q*" [$inst getName]] ? $inst : [continue]}}] 0]
  set meta [lindex [lmap inst [$block getInsts] {expr {[string match "$name.meta_q*" [$inst getName]] ? $inst : [continue]}}] 0]
  set roots {}
  set xs {}
  set ys {}
  foreach load [[[$sync findITerm Q] getNet] getITerms] {
    if {![$load isInputSignal] || ![string match sg13g2_mux2_* [[[$load getInst] getMaster] getName]]} continue
    lappend roots [$load getInst]
    foreach pin [[[[$load getInst] findITerm X] getNet] getITerms] {
      if {![$pin isInputSignal]} continue
      lassign [[$pin getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { error "no reset mux behind $name" }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set step [ord::microns_to_dbu 8.0]
  foreach inst [concat $sync $meta $roots] {
    $inst setLocation $x $y
    incr x $step
  }
  puts [format "moved %s and %d reset muxes to %.0f %.0f um, the centre of their %d reset pins" $name \
          [llength $roots] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $xs]]
}

# Buffer the ports, then fix slew, capacitance, fanout and long wires. The slew and capacitance margins and the
# wire length keep size-1 drivers off long wires, which routing otherwise leaves over the slew limit.
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length

# Repair setup and hold with the slow and fast views loaded
repair_timing -setup -setup_margin $setup_margin

# Repair setup a second time, since the first pass stops early on the flops whose Q nets the chains lengthened
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
check_supply_pins
report_clock_slack $report_dir/6_repair_slack.txt
write_db $build_dir/6_repair.odb
