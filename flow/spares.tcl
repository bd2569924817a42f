# Spare cells
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
lassign $tie_low tie_name tie_pin
set tie_master [$db findMaster $tie_name]
proc spare_type {master_name} {
  regsub {^sg13g2_([a-z0-9]+?)(_[0-9]+)?$} $master_name {\1} type
  return $type
}

# List the cluster in row order, with a tie cell ahead of the cells that it feeds
set members {}
set loads $spare_tie_loads
set ties 0
foreach {master_name count} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no spare master $master_name" }
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr pins }
  }
  for {set index 0} {$index < $count} {incr index} {
    if {$loads + $pins > $spare_tie_loads} {
      lappend members $tie_master [spare_type $tie_name]_$ties
      incr ties
      set loads 0
    }
    lappend members $master [spare_type $master_name]_$index
    incr loads $pins
  }
}
set width 0
foreach {master name} $members {
  incr width [$master getWidth]
}

# Divide the core into tiles of about the spare pitch
set columns [expr {max(1, round([$core dx] / double([ord::microns_to_dbu $spare_pitch])))}]
set tile_rows [expr {max(1, round([$core dy] / double([ord::microns_to_dbu $spare_pitch])))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]

# Put each cluster on the row segment nearest its tile's centre, and skip tiles whose rows a macro takes
set cells {}
set nets {}
set occupied {}
set clusters 0
set skipped {}
for {set row_index 0} {$row_index < $tile_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {[$core xMin] + $column * $tile_width}]
    set bottom [expr {[$core yMin] + $row_index * $tile_height}]
    set centre_x [expr {$left + $tile_width / 2}]
    set centre_y [expr {$bottom + $tile_height / 2}]
    set best {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$middle < $bottom || $middle >= $bottom + $tile_height || [$box dx] < $width} continue
      set step [$row getSpacing]
      set x [expr {min(max($centre_x - $width / 2.0, [$box xMin]), [$box xMax] - $width)}]
      set x [expr {[$box xMin] + int(($x - [$box xMin]) / $step) * $step}]
      set middle_x [expr {$x + $width / 2.0}]
      if {$middle_x < $left || $middle_x >= $left + $tile_width} continue
      set taken 0
      foreach {start end} [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}] {
        if {$x < $end && $start < $x + $width} { set taken 1 }
      }
      if {$taken} continue
      set distance [expr {abs($middle_x - $centre_x) + abs($middle - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x [$box yMin] [$row getOrient]]
      }
    }
    if {$best eq ""} {
      lappend skipped ${column}_$row_index
      continue
    }

    # Create the cells side by side and tie every input low
    lassign $best distance x y orient
    dict lappend occupied $y $x [expr {$x + $width}]
    set prefix ${spare_prefix}_${column}_$row_index
    foreach {master name} $members {
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      lappend cells $inst
      if {$master eq $tie_master} {
        set tie_net [odb::dbNet_create $block ${prefix}_low_[lindex [split $name _] end]]
        [$inst findITerm $tie_pin] connect $tie_net
        lappend nets $tie_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
    }
    incr clusters
  }
}

# Connect the supplies, then keep every spare cell and tie net from repair. Without dont_touch, the tie repair of
# global routing replaces the tie cells of each cluster by one tie cell for every input.
global_connect
check_supply_pins
foreach object [concat $cells $nets] {
  $object setDoNotTouch 1
}
set area [expr {double($width) * [[lindex $members 0] getHeight] / [$block getDbUnitsPerMicron] ** 2}]
puts [format "placed %d spare clusters of %d cells, %.1f um2 each, %.0f um2 in all, on %d x %d tiles of %.1f x %.1f um" \
  $clusters [expr {[llength $members] / 2}] $area [expr {$clusters * $area}] $columns $tile_rows \
  [expr {$tile_width / [$block getDbUnitsPerMicron]}] [expr {$tile_height / [$block getDbUnitsPerMicron]}]]
puts "tiles without room for a cluster: [expr {[llength $skipped] ? $skipped : "none"}]"
