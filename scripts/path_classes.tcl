# Slack by path class
source [file join [file dirname [info script]] flat_load.tcl]

# Classes in order: name, startpoint pattern, endpoint pattern, each matched against clock:pin; a path takes the
# first class it matches
set classes {}
foreach {name from to} $env(PATH_CLASSES) { lappend classes [list $name $from $to] }
lappend classes [list other * *]
set names [lmap class $classes { lindex $class 0 }]

# Worst path to each endpoint, setup at this corner's delays, up to a count that covers every failing endpoint
set kind [expr {$corner eq "fast" ? "min" : "max"}]
set limit $env(PATH_LIMIT)
set paths [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
puts "paths: $mode $corner $kind, [llength $paths] endpoints with slack under $limit ps"

# Clock of a path end, or none for an unclocked port
proc clock_name {clock} {
  if {$clock eq "NULL" || ![llength $clock]} { return none }
  get_name $clock
}

# Tally each class
set table {}
set listing [open $out/paths_${mode}_${corner}.tsv w]
puts $listing "class\tslack_ps\tstart\tend"
foreach path $paths {
  set slack [get_property $path slack]
  set start [clock_name [get_property $path startpoint_clock]]:[get_full_name [get_property $path startpoint]]
  set end [clock_name [get_property $path endpoint_clock]]:[get_full_name [get_property $path endpoint]]
  foreach class $classes {
    lassign $class name from to
    if {[string match $from $start] && [string match $to $end]} break
  }
  puts $listing [format "%s\t%.1f\t%s\t%s" $name $slack $start $end]
  if {![dict exists $table $name]} { dict set table $name [list $slack 0 $start $end] }
  lassign [dict get $table $name] worst failing
  if {$slack < 0} { incr failing }
  if {$slack < $worst} { dict set table $name [list $slack $failing $start $end] } else { dict set table $name [lreplace [dict get $table $name] 1 1 $failing] }
}
close $listing

# Summary, a line for each class name
foreach name [lsort -unique -command {apply {{a b} { expr {[lsearch $::names $a] - [lsearch $::names $b]} }}} $::names] {
  if {![dict exists $table $name]} { puts [format "paths: %-14s none under %s ps" $name $limit]; continue }
  lassign [dict get $table $name] worst failing start end
  puts [format "paths: %-14s worst %7.1f ps, %4d failing endpoints, %s -> %s" $name $worst $failing $start $end]
}
