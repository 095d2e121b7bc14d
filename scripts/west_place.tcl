# West input path, placement of its stages
read_db $env(WEST_DB)
set block [ord::get_db_block]
set tag $env(WEST_TAG)
set names [split [string trim [read [open $env(WEST_STAGES)]]] \n]
set port [$block findBTerm $env(WEST_PORT)]
if {$port eq "NULL"} { error "west: no port $env(WEST_PORT) in $env(WEST_DB)" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Port pin and each stage, with the wire's Manhattan length from the stage before
lassign [$port getFirstPinLocation] found x y
if {!$found} { error "west: port $env(WEST_PORT) has no placed pin" }
set x [expr {$x / $dbu}]
set y [expr {$y / $dbu}]
set die [$block getDieArea]
puts [format "west: %s die %.3f x %.3f um" $tag [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
puts [format "west: %s port %s at (%.3f, %.3f)" $tag $env(WEST_PORT) $x $y]
set total 0.0
set start_x $x
set start_y $y
foreach name $names {
  set instance [$block findInst $name]
  if {$instance eq "NULL"} { error "west: no instance $name in $env(WEST_DB)" }
  set box [$instance getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set step [expr {abs($cx - $x) + abs($cy - $y)}]
  set total [expr {$total + $step}]
  puts [format "west: %s %-40s %-22s at (%.3f, %.3f), %.1f um from the stage before" $tag $name \
    [[$instance getMaster] getName] $cx $cy $step]
  set x $cx
  set y $cy
}
puts [format "west: %s port to flop %.1f um straight, %.1f um through the stages" $tag \
  [expr {abs($x - $start_x) + abs($y - $start_y)}] $total]
