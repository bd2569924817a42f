# Global placement
source flow/settings.tcl
open_stage 4_power
read_constraints $func_sdc
set block [ord::get_db_block]
set core [$block getCoreArea]
proc dbu {microns} { ord::microns_to_dbu $microns }

# Place without timing: timing-driven placement fails on IHP once scan flops are in
global_placement -density $place_density -pad_left 1 -pad_right 1

# Move the dividers and bypass muxes beside the mclk pin, where the divided trees start, so that the clock tree
# stage finds them there. Region fences here made the placer diverge (GPL-0304), so the cells are moved after it
# and legalized with the rest.
set pin_box [[lindex [[$block findBTerm mclk] getBPins] 0] getBBox]
set x [expr {[$pin_box xMin] + [dbu 6.0]}]
set y [expr {[$core yMin] + [dbu [expr {2 * $row_height}]]}]
dict for {clock entry} [clock_dividers] {
  foreach inst [lindex $entry 2] {
    $inst setLocation $x $y
    set x [expr {$x + [dbu 8.0]}]
  }
  puts "moved [llength [lindex $entry 2]] $clock divider cells beside the mclk pin"
}

# Move each baseband bus register to its pin: stage 1 at the west edge, stage 2 at the east edge
set moved 0
foreach {pattern port_format edge} {u_bus_pipe.stage1_q* bb_in west u_bus_pipe.bb_out* bb_out east} {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} continue
    set term [$block findBTerm "$port_format\[$bit\]"]
    set pin [[lindex [$term getBPins] 0] getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {$edge eq "west" ? [$core xMin] + [dbu 4.0] : [$core xMax] - [dbu 20.0]}]
    $inst setLocation $x $y
    incr moved
  }
}
puts "moved $moved baseband bus registers to their pins"

# Move the registers that take each SRAM's read data (directly or through one gate) beside their pins, just outside
# the halo, so that their clock arrivals stay inside the SRAM's lead window and the read data start next to the
# macro. Registers that drive the SRAM's inputs stay with the logic that feeds them: moved to the pins, they put the
# whole wire into their own input paths (u_cordic.hist_word in run r09), while the path on to the pin has a full cycle.
proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master isSequential]}
}
proc pin_neighbours {iterm} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 8} { return $found }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_register $inst]} { lappend found $inst; continue }
    if {[llength [$net getITerms]] > 3} continue
    foreach next [$inst getITerms] {
      if {[$next getNet] eq "NULL" || [$next getNet] eq $net || [[$next getNet] getSigType] ne "SIGNAL"} continue
      foreach far [[$next getNet] getITerms] {
        if {[is_register [$far getInst]]} { lappend found [$far getInst] }
      }
    }
    lappend found $inst
  }
  return $found
}
set moved 0
set halo [dbu [expr {$macro_halo + $row_height}]]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {[string match *CLK* [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set below [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]}]
    set y [expr {$below ? [$box yMin] - $halo - [dbu $row_height] : [$box yMax] + $halo}]
    foreach inst [lsort -unique [pin_neighbours $iterm]] {
      if {[$inst isFixed]} continue
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "moved $moved cells to the SRAM pins they serve"
source flow/spares.tcl
write_db $build_dir/5_global_place.odb
