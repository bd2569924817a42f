# Flow settings
source flow/kit.tcl

# Floorplan, in um. The core holds the routed cells and macros of the first full pass at 52%, twice as wide as
# high (5,639 sites by 358 rows), with the power ring's margin around it.
set die_area {0 0 2751.84 1375.92}
set core_area {21.6 11.34 2728.32 1364.58}
set site_width 0.48
set row_height 3.78
set macro_halo 10.0
# Kalman unit's cell area and count on the placed database of run r07 (scripts/unit_area.py), which sizes the band
# between the two Kalman RAMs
set kalman_cell_area 193856.0
set kalman_cells 12364
set macro_channel 60.0

# Pin regions: the AHB span from the core's west end, the south and side spans as half widths about the core's
# centre lines
set ahb_span {0 700}
set south_half_span 250
set side_half_span 375

# Power grid
set rail_width 0.44
set stripe_width(TopMetal1) 2.2
set stripe_pitch(TopMetal1) 37.8
set sram_stripe_width 2.0
set sram_stripe_pitch 15.0

# Placement and repair
set place_density 0.70
set setup_margin 0.05
# Longest wire that repair leaves unbuffered. The resizer's optimum repeater spacing on this kit is 1,372 um
# (RSZ-0065); run r08's 400 um put repeater chains into nets that one strong driver serves.
set max_wire_length 1400
set slew_margin 30
set cap_margin 30
set hold_margin 0.03
set max_threads 4

# Spare cells
set spare_prefix spare
set spare_pitch 150.0
set spare_cells {sg13g2_inv_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_mux2_1 1 sg13g2_buf_2 2}
# Keep each tie net within the kit's fanout limit of 8
set spare_tie_loads 8

# Read the kit's views, at both repair corners unless told otherwise
proc read_views {{corners {slow fast}}} {
  global tech_lef cell_lef sram_dir sram_masters cell_lib sram_corner platform_dir
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  read_liberty_corners $corners
}

# Read the Liberty views of some corners, both repair corners unless told otherwise
proc read_liberty_corners {{corners {slow fast}}} {
  global sram_dir sram_masters cell_lib sram_corner
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
  }
}

# Open the previous stage's database with its timing views
proc open_stage {name} {
  global build_dir max_threads
  set_thread_count $max_threads
  read_liberty_corners
  read_db $build_dir/$name.odb
  set_layer_rc_from_platform
}

# Wire RC of the estimates: the platform's values, then the per-layer and per-corner values fitted to the extraction
proc set_layer_rc_from_platform {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  source flow/layer_rc.tcl
}

# Read an SDC and stop on any object that matches nothing
proc read_constraints {file} {
  sta::redirect_string_begin
  read_sdc $file
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[regexp {\[WARNING STA-\d+\]} $text]} {
    error "$file names objects that do not exist"
  }
}

# Free scan_en, which the functional constraints hold at 0, so that repair also sees the shift paths along the
# chains and fixes their hold at the functional clocks
proc free_scan_enable {} {
  global mclk_period
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock mclk -max [expr {0.4 * $mclk_period}] [get_ports scan_en]
  set_input_delay -clock mclk -min 0.0 [get_ports scan_en]
}

# Stop on endpoints that no constraint reaches. Forwarded clock ports are no data endpoints, and scan data inputs
# are left out while the chains are unstitched.
proc check_constraints {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set text [sta::redirect_string_end]
  set missing {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are *" $line]} continue
    if {$line in $clock_ports} continue
    if {[string match */SCD $line]} {
      set pin [sta::find_pin $line]
      if {$pin ne "NULL" && [$pin net] eq "NULL"} continue
    }
    lappend missing $line
  }
  if {[llength $missing]} {
    puts "[llength $missing] timing setup problems:"
    puts [join [lrange $missing 0 49] "\n"]
    error "timing setup is incomplete"
  }
  puts "timing setup is complete"
}

# Find the bypass mux of each divided clock, the divider register behind it and the cells between, as
# clock -> {mux divider cells}
proc clock_dividers {} {
  set dividers {}
  foreach clock {mclk_d2 mclk_d4} {
    set mux [[sta::sta_to_db_pin [get_property [get_clocks $clock] sources]] getInst]
    set cells [list $mux]
    set driver [[[$mux findITerm A0] getNet] getFirstOutput]
    while {[regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      lappend cells [$driver getInst]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    lappend cells [$driver getInst]
    dict set dividers $clock [list $mux [$driver getInst] $cells]
  }
  return $dividers
}

# Stop on a supply pin that is on no net
proc check_supply_pins {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr loose
      }
    }
  }
  if {$loose} {
    error "$loose supply pins are unconnected"
  }
}

# Report the worst setup and hold slack of each clock at each corner
proc report_clock_slack {file} {
  set out [open $file w]
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    foreach corner {slow fast} {
      foreach {check side} {setup max hold min} {
        set slack none
        foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -corner $corner -group_path_count 1] {
          set value [get_property $path slack]
          if {$slack eq "none" || $value < $slack} { set slack [format %.3f $value] }
        }
        puts $out [format "%-8s %-5s %-5s %s" $clock $corner $check $slack]
      }
    }
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}

