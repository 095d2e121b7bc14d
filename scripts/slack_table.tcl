# Slack table across modes and corners
set folder [lindex $argv 0]
set sessions {func_slow func_fast shift_slow shift_fast}
set clocks {clk_core clk_net clk_link clk_link_out clk_ring}
set header "mode\tcorner\tlaunch\tcapture\tcheck\tslack_ps\tdetail"
puts "slack table: reading $folder"
set failed 0
proc fault {message} {
  puts "slack table: $message"
  incr ::failed
}

# Entries by clock pair, check and session
set cells [dict create]
foreach session $sessions {
  set path $folder/slack_$session.tsv
  if {![file readable $path]} {
    fault "missing $path"
    continue
  }
  set in [open $path]
  set number 1
  if {[gets $in] ne $header} { fault "unexpected header in $path" }
  while {[gets $in line] >= 0} {
    incr number
    set fields [split $line \t]
    lassign $fields mode corner launch capture check result detail
    if {[llength $fields] != 7 || "${mode}_$corner" ne $session || $launch ni $clocks || $capture ni $clocks
        || $check ni {setup hold} || !([string is double -strict $result] || $result in {none cut absent unconstrained})} {
      fault "unparsed line $path:$number: $line"
      continue
    }
    set row [list $launch $capture $check]
    if {[dict exists $cells $row $session]} { fault "second entry for $launch -> $capture $check in $path:$number" }
    dict set cells $row $session [list $result $detail]
    if {$result eq "unconstrained"} { fault "$launch -> $capture $check in $session is unconstrained at $detail" }
    if {[string is double -strict $result] && $result < 0} {
      fault "negative slack $result ps for $launch -> $capture $check in $session at $detail"
    }
  }
  close $in
}
if {[file exists $folder/failed]} {
  set in [open $folder/failed]
  fault "sessions that failed: [string map {\n {; }} [string trim [read $in]]]"
  close $in
}

# Every pair in both directions, both checks
set rows {}
foreach launch $clocks {
  foreach capture $clocks {
    foreach check {setup hold} {
      set row [list $launch $capture $check]
      lappend rows $row
      foreach session $sessions {
        if {[file readable $folder/slack_$session.tsv] && ![dict exists $cells $row $session]} {
          fault "no entry for $launch -> $capture $check in $session"
        }
      }
    }
  }
}

# Clocks that each mode's constraints leave out
set absent [dict create]
dict for {row entries} $cells {
  dict for {session entry} $entries {
    lassign $entry result detail
    if {$result eq "absent"} {
      lassign [split $detail @] names sdc
      dict lappend absent $sdc {*}[split $names ,]
    }
  }
}

# Reason for an empty entry, taken from the constraints where an exception cuts the pair
proc reason {result detail} {
  switch -- $result {
    absent {
      set sdc [lindex [split $detail @] 1]
      set names [lsort -unique [dict get $::absent $sdc]]
      if {[llength $names] == 1} { return "$names is not defined by $sdc, so no pair with it is timed there." }
      return "[join [lrange $names 0 end-1] ", "] and [lindex $names end] are not defined by $sdc, so no pair with\
        either is timed there."
    }
    none {
      return "No path runs between the two clocks: report_checks -from and -to find none, constrained or\
        unconstrained, even with any exception that covers the pair taken off."
    }
    cut {
      lassign [split $detail :] sdc number
      set in [open $sdc]
      set lines [split [read $in] \n]
      close $in
      set command [lindex $lines [expr {$number - 1}]]
      if {![string match set_false_path* $command]} {
        fault "no false path at $detail"
        return "Cut at $detail, where no false path stands."
      }
      set comments {}
      for {set index [expr {$number - 2}]} {$index >= 0 && [string trim [lindex $lines $index]] ne ""} {incr index -1} {
        set line [lindex $lines $index]
        if {[string match #* $line]} { set comments [linsert $comments 0 [string trim [string range $line 1 end]]] }
      }
      # A first line with no full stop is the label of the constraints' group
      if {[llength $comments] > 1 && ![string match *. [lindex $comments 0]]} { lset comments 0 "[lindex $comments 0]:" }
      return "Cut by `$command` ($sdc line $number). [join $comments " "]"
    }
    default { return "" }
  }
}

# Table in ps; an empty entry shows a dash and the letter of its note
set notes [dict create]
set letters {a b c d e f g h i j k l m n o p q r s t u v w x y z}
set text [format "%-36s" "launch -> capture check"]
foreach session $sessions { append text [format " %12s" $session] }
set lines [list $text]
set worst [dict create]
foreach row $rows {
  lassign $row launch capture check
  set text [format "%-36s" "$launch -> $capture $check"]
  foreach session $sessions {
    if {![dict exists $cells $row $session]} {
      append text [format " %12s" ?]
      continue
    }
    lassign [dict get $cells $row $session] result detail
    if {[string is double -strict $result]} {
      append text [format " %12s" $result]
      set key "$session $check"
      if {![dict exists $worst $key] || $result < [dict get $worst $key]} { dict set worst $key $result }
      continue
    }
    set note [reason $result $detail]
    if {![dict exists $notes $note]} { dict set notes $note [lindex $letters [dict size $notes]] }
    append text [format " %12s" "-[dict get $notes $note]"]
  }
  lappend lines $text
}
foreach check {setup hold} {
  set text [format "%-36s" "worst $check"]
  foreach session $sessions {
    append text [format " %12s" [expr {[dict exists $worst "$session $check"] ? [dict get $worst "$session $check"] : "-"}]]
  }
  lappend lines $text
}
lappend lines "" "Notes"
dict for {note letter} $notes { lappend lines "$letter: $note" }
lappend lines "" "slack table: [expr {$failed ? "FAIL" : "PASS"}]"

set out [open $folder/slack_table.txt w]
puts $out "Slack in ps of every clock pair, written by scripts/slack_table.tcl from the session tables in $folder"
puts $out ""
foreach line $lines {
  puts $out $line
  puts $line
}
close $out
exit [expr {$failed ? 1 : 0}]
