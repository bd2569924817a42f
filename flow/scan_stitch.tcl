# Scan chain stitching
source flow/settings.tcl
open_stage 5_global_place
read_constraints $func_sdc

set block [ord::get_db_block]
set db [ord::get_db]
set scale [$block getDbUnitsPerMicron]

# List the clock branches of the mclk family in stitching order, by the port or cell that drives each. In shift mode
# they all carry mclk, so chains 0 to 6 run through them in turn, from the south centre to the east.
set family_branches {
  u_clkrst.u_mux_d2.u_cell        mclk_d2
  u_cordic.u_clkgate.u_cell       cordic_gated
  mclk                            mclk
  u_kalman.u_datapath_gate.u_cell kalman_gated
  u_clkrst.u_mux_d4.u_cell        mclk_d4
}
set family_chains 7
set hclk_chain 7

# Find the branch of a clock net from its driver
proc branch_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return none
}

# Collect the scan flops by branch, with their centres in um
set branch_labels [dict create hclk hclk {*}$family_branches]
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set driver [branch_of $clock]
  if {![dict exists $branch_labels $driver]} {
    error "scan flop [$inst getName] is clocked from $driver, which is no scan clock branch"
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "scan flop [$inst getName] is already stitched"
  }
  set box [$inst getBBox]
  dict lappend flops [dict get $branch_labels $driver] [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}
dict for {label members} $flops {
  puts "branch $label: [llength $members] scan flops"
}

# Index a point on a Hilbert curve over two squares side by side, which start and end on the south edge
set die_box [$block getDieArea]
set square [expr {double([$die_box yMax] - [$die_box yMin]) / $scale}]
proc hilbert_key {x y} {
  global square
  set half [expr {$x >= $square ? 1 : 0}]
  set gx [expr {min(1023, max(0, int(($x - $half * $square) / $square * 1024)))}]
  set gy [expr {min(1023, max(0, int($y / $square * 1024)))}]
  set index 0
  for {set s 512} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($gx & $s) ? 1 : 0}]
    set ry [expr {($gy & $s) ? 1 : 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set gx [expr {1023 - $gx}]
        set gy [expr {1023 - $gy}]
      }
      lassign [list $gy $gx] gx gy
    }
  }
  return [expr {$half * 1048576 + $index}]
}

proc distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# Shorten a sequence with 2-opt moves inside a sliding window; both ends stay in place
proc untangle {sequence {window 30} {rounds 3}} {
  set count [llength $sequence]
  for {set round 0} {$round < $rounds} {incr round} {
    set moves 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [lindex $sequence $i]
      set b [lindex $sequence [expr {$i + 1}]]
      set last [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set c [lindex $sequence $j]
        set d [lindex $sequence [expr {$j + 1}]]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d] - 1e-6} {
          set sequence [lreplace $sequence [expr {$i + 1}] $j {*}[lreverse [lrange $sequence [expr {$i + 1}] $j]]]
          set b [lindex $sequence [expr {$i + 1}]]
          incr moves
        }
      }
    }
    if {!$moves} break
  }
  return $sequence
}

# Order one branch along the curve, turned to start near the given point
proc order_branch {members x y} {
  set sequence [lsort -integer -index 3 [lmap flop $members {list {*}$flop [hilbert_key {*}[lrange $flop 1 2]]}]]
  set here [list {} $x $y]
  if {[distance $here [lindex $sequence end]] < [distance $here [lindex $sequence 0]]} {
    set sequence [lreverse $sequence]
  }
  return [untangle $sequence]
}

# Start both sequences at the scan pins
set pin_x 0.0
set pin_y 0.0
foreach index {0 1 2 3 4 5 6 7} {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 16.0 / $scale}]
  set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 16.0 / $scale}]
}

# Chain the mclk family branch after branch, each turned towards the end of the one before
set family {}
set x $pin_x
set y $pin_y
foreach {driver label} $family_branches {
  if {![dict exists $flops $label]} continue
  set sequence [lmap flop [order_branch [dict get $flops $label] $x $y] {list {*}[lrange $flop 0 2] $label}]
  lassign [lrange [lindex $sequence end] 1 2] x y
  lappend family {*}$sequence
}
set hclk_sequence [lmap flop [order_branch [dict get $flops hclk] $pin_x $pin_y] {list {*}[lrange $flop 0 2] hclk}]

# Cut the family into balanced chains
set chains {}
set total [llength $family]
set start 0
for {set index 0} {$index < $family_chains} {incr index} {
  set length [expr {$total / $family_chains + ($index < $total % $family_chains ? 1 : 0)}]
  lappend chains [lrange $family $start [expr {$start + $length - 1}]]
  incr start $length
}
lappend chains $hclk_sequence
if {[llength $chains] != 8 || [llength [lindex $chains $hclk_chain]] == 0} {
  error "expected 8 chains with hclk as chain $hclk_chain"
}

# Move a later flop of the same branch behind a synchronizer's first stage that would end a chain, because its Q
# must feed the second stage and nothing else.
proc first_stage {flop} {
  string match {*.meta_q*} [[lindex $flop 0] getName]
}
set chains [lmap chain $chains {
  set last [lindex $chain end]
  if {[first_stage $last]} {
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
      set flop [lindex $chain $index]
      if {![first_stage $flop] && [lindex $flop 3] eq [lindex $last 3]} break
    }
    if {$index < 0} {
      error "chain ending on [[lindex $last 0] getName] has no flop to end on instead"
    }
    puts "moved [[lindex $flop 0] getName] to the end, behind [[lindex $last 0] getName]"
    set chain [list {*}[lreplace $chain $index $index] $flop]
  }
  set chain
}]

# Place a new cell just east of another
proc place_beside {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc create_inst {master_name name anchor} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  place_beside $inst $anchor
  return $inst
}

proc q_net {inst} {
  global block
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain, with a lockup latch where it leaves a branch and a test_mode gate at its scan_out port
set test_mode [[$block findBTerm test_mode] getNet]
set summary {}
set lockup_total 0
set core [$block getCoreArea]
foreach chain $chains index {0 1 2 3 4 5 6 7} {
  # A buffer at the scan_in port, inside the core, drives the chain. The repair stage's buffer_ports passes over
  # these ports, since case analysis holds them at 0 in the functional mode, and sign-off wants a buffer between
  # each input port and the logic.
  set port [$block findBTerm "scan_in\[$index\]"]
  set box [$port getBBox]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] scan_in_buffer_$index]
  $buffer setLocation [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 4000)}] \
    [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm X] connect $net
  set previous {}
  set lockups 0
  set wire 0.0
  set labels {}
  foreach flop $chain {
    lassign $flop inst x y label
    if {$label ni $labels} { lappend labels $label }
    if {$previous ne {}} {
      set wire [expr {$wire + [distance $previous $flop]}]
    }
    if {$previous ne {} && [lindex $previous 3] ne $label} {
      # A low-transparent latch on the branch being left holds the last bit for half a cycle
      set source [lindex $previous 0]
      set name scan_lockup_${index}_$lockups
      set latch [create_inst sg13g2_dllrq_1 $name $source]
      set tie [create_inst sg13g2_tiehi ${name}_tie $latch]
      set high [odb::dbNet_create $block ${name}_high]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
    set previous $flop
  }

  # Replace the tie on the scan_out port by an AND with test_mode and a port buffer. The repair stage's
  # buffer_ports passes over this port, since case analysis holds it at 0 in the functional mode.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  set gate [create_inst sg13g2_and2_1 scan_out_gate_$index [lindex $chain end 0]]
  set buffer [create_inst sg13g2_buf_4 scan_out_buffer_$index [lindex $chain end 0]]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  set out [odb::dbNet_create $block "scan_out\[$index\]"]
  $port connect $out
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $out
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    puts "removed [$tie getName], which drove only scan_out"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }

  set clock [expr {$index == $hclk_chain ? "hclk" : "mclk"}]
  lappend summary [list $index $clock [llength $chain] $lockups [format %.0f $wire] [join $labels ,] \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  incr lockup_total $lockups
}

# Connect supplies and check them
global_connect
check_supply_pins

# Report the chains
file mkdir $report_dir
set report [open $report_dir/5_stitch_chains.txt w]
puts $report "# Scan chains, generated by flow/scan_stitch.tcl"
puts $report [format "%-5s %-5s %6s %7s %8s  %-24s %-60s %s" chain clock length lockups wire_um branches first last]
foreach line $summary {
  puts $report [format "%-5s %-5s %6s %7s %8s  %-24s %-60s %s" {*}$line]
}
close $report
set in [open $report_dir/5_stitch_chains.txt]
puts [read $in]
close $in
puts "[llength $family] mclk family flops in $family_chains chains, [llength $hclk_sequence] hclk flops in chain\
  $hclk_chain, $lockup_total lockup latches"

write_db $build_dir/5_stitch.odb
