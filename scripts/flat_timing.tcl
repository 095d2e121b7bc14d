# Flat timing across the hierarchy
source [file join [file dirname [info script]] flat_load.tcl]
set failed 0

# Every driver with a load must carry parasitics; carry outputs that drive nothing need none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  error "flat: report_parasitic_annotation gave no count of unannotated drivers"
}
set loaded 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "flat: no parasitics on $name"
    incr loaded
  }
}
puts "flat: $count drivers without parasitics, $loaded of them with loads"
if {$loaded} { incr failed }

# Worst setup and hold slack of each clock pair, both directions
set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
set table [open $out/slack_${mode}_$corner.tsv w]
puts $table "mode\tcorner\tlaunch\tcapture\tcheck\tslack_ps\tendpoint"
foreach launch $clocks {
  foreach capture $clocks {
    foreach check {setup hold} delay {max min} {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        puts $table "$mode\t$corner\t$launch\t$capture\t$check\tnone\t-"
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
      puts $table [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%s" $mode $corner $launch $capture $check $slack $endpoint]
      puts [format "flat: %-12s -> %-12s %-5s %9.1f ps at %s" $launch $capture $check $slack $endpoint]
      if {$slack < 0} { incr failed }
    }
  }
}
close $table

# The worst of all paths, those from unclocked inputs included
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
puts [format "flat: worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} { incr failed }
puts "flat: $mode $corner [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} { exit 1 }
