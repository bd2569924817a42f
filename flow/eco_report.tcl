# ECO report
source flow/settings.tcl
source flow/backend.tcl
set eco_input $::env(ECO_INPUT)
set eco_mode $::env(ECO_MODE)

# Time one database in one mode on its extraction
open_backend_stage $eco_input -spef $build_dir/$eco_input -constraints [expr {$eco_mode eq "func" ? $func_sdc : $shift_sdc}]
puts "$eco_mode mode on $eco_input:"
report_limits_and_slack $report_dir/10_eco_${eco_mode}_$eco_input.txt

# Gather both modes before and after the ECO into one table, once the ECO database has been timed
if {$eco_input eq "10_eco"} {
  set out [open $report_dir/10_eco.txt w]
  set header ""
  foreach mode {func shift} {
    foreach database {10_detail_route 10_eco} {
      set in [open $report_dir/10_eco_${mode}_$database.txt]
      set lines [split [string trim [read $in]] "\n"]
      close $in
      if {$header eq ""} {
        set header [format "%-5s %-15s %s" mode database [lindex $lines 0]]
        puts $out $header
      }
      foreach line [lrange $lines 1 end] {
        puts $out [format "%-5s %-15s %s" $mode $database $line]
      }
    }
  }
  close $out
  set in [open $report_dir/10_eco.txt]
  puts [read $in]
  close $in
}
