# Slack table across modes and corners
set folder [lindex $argv 0]
set sessions {func_slow func_fast shift_slow shift_fast}
puts "slack table: reading $folder"

# Rows by clock pair and check, columns by mode and corner
set rows {}
set cells [dict create]
set failed 0
foreach session $sessions {
  set path $folder/slack_$session.tsv
  if {![file readable $path]} {
    puts "slack table: missing $path"
    incr failed
    continue
  }
  set in [open $path]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line \t] mode corner launch capture check slack
    set row "$launch -> $capture $check"
    if {$row ni $rows} { lappend rows $row }
    dict set cells $row $session $slack
    if {$slack ne "none" && $slack < 0} { incr failed }
  }
  close $in
}
if {[file exists $folder/failed]} {
  puts "slack table: sessions that failed:"
  puts [string trim [read [open $folder/failed]]]
  incr failed
}

# Table in ps; a dash where a pair has no path
set out [open $folder/slack_table.txt w]
set header [format "%-36s" "launch -> capture check"]
foreach session $sessions { append header [format " %12s" $session] }
foreach channel [list stdout $out] { puts $channel $header }
foreach row [lsort $rows] {
  set text [format "%-36s" $row]
  foreach session $sessions {
    set slack [expr {[dict exists $cells $row $session] ? [dict get $cells $row $session] : "none"}]
    append text [format " %12s" [expr {$slack eq "none" ? "-" : $slack}]]
  }
  foreach channel [list stdout $out] { puts $channel $text }
}
close $out
puts "slack table: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
