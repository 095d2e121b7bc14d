# Paths through the cells of a metal-only change
source [file join [file dirname [info script]] flat_load.tcl]

# Worst setup path at the slow corner and worst hold path at the fast one through each output of a used spare,
# in the tile alone or in every tile copy of the flat cluster
set check [expr {$corner eq "slow" ? "max" : "min"}]
set prefixes [expr {[llength $tiles] ? [lmap tile $tiles { string cat $tile / }] : [list ""]}]
set stream [open $out/metal_paths_${mode}_${corner}.tsv w]
puts $stream "output\tcheck\tslack_ps\tendpoint"
set worst ""
set failed 0
foreach name $env(METAL_SPARES) {
  foreach prefix $prefixes {
    set cell [get_cells -quiet $prefix$name]
    if {![llength $cell]} { error "metal paths: no cell $prefix$name" }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[string match TIE* [get_property $cell ref_name]]} { continue }
      set paths [find_timing_paths -through $pin -path_delay $check -group_path_count 1]
      if {![llength $paths]} {
        puts "metal paths: [get_full_name $pin] is on no timed path"
        incr failed
        continue
      }
      set slack ""
      foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
          set slack $value
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
      puts $stream "[get_full_name $pin]\t$check\t[format %.1f $slack]\t$endpoint"
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { incr failed }
    }
  }
}
close $stream
puts "metal paths: $level $mode $corner, worst $check slack [format %.1f $worst] ps through the change"
if {$failed} { error "metal paths: $failed outputs of the change untimed or failing" }
