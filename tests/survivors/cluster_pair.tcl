# One version of the cluster for a pair proof
# Arguments: the version's folder (original or mutant), the survivor's lists of cut and observed wires, and
# optionally the version's name when it differs from the folder's.
set folder [lindex $argv 0]
source [lindex $argv 1]
set version [expr {[llength $argv] > 2 ? [lindex $argv 2] : $folder}]
set top lec_cluster_$version

# Read the cluster flat, as the sign-off reads it for its mutants
yosys read_slang --top lec_cluster {*}[lsort [glob $folder/*.sv]] {*}[lsort [glob models/*.v]] -v cells.v
yosys rename lec_cluster $top
yosys cd $top

# Rename a group's wires to plain names first, because a name with brackets reads as a bit select
proc plain_names {prefix wires} {
  set names {}
  set index 0
  foreach wire $wires {
    yosys rename $wire ${prefix}_$index
    lappend names ${prefix}_$index
    incr index
  }
  return [join $names ,]
}

# Drive each group of cut wires from one new input, so that both versions take the same values there
foreach {name width wires} $cuts {
  set names [plain_names cut_part_$name $wires]
  foreach part [split $names ,] {
    yosys expose -input w:$part
    yosys delete -port w:$part
  }
  yosys add -input cut_$name $width
  yosys connect -set $names cut_$name
}

# Gather each group of observed wires into one new output
foreach {name width wires} $observed {
  yosys add -output observe_$name $width
  yosys connect -set observe_$name [plain_names observe_part_$name $wires]
}
yosys cd ..
