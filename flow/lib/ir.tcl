# Static supply drop, fed at the block's supply pins
source $env(FLOW_LIB)/setup.tcl
set stage $env(IR_STAGE)
load_design $stage
set ::clock_tree_built [expr {$stage ni {2_floorplan 3_pdn 4_1_gplace 4_2_place}}]
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
set_power_activity -input -activity $env(IR_INPUT_ACTIVITY)
report_power > $reports/8_power.rpt

# Macro power as the specification states it
set block [ord::get_db_block]
foreach {master power} $env(IR_MACRO_POWER) {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { set_pdnsim_inst_power -inst [$inst getName] -power $power }
  }
}

# Sources along each supply pin on its top layer, and the drop of each net
set units [expr {double([$block getDefUnits])}]
set failures 0
foreach {net volts} [list $env(POWER_NET) $env(IR_SUPPLY_VOLTS) $env(GROUND_NET) 0] {
  set file $results/ir_$net.vsrc
  set out [open $file w]
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $env(PDN_PIN_LAYER)} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      for {set x [expr {[$box xMin] / $units + 1}]} {$x < [$box xMax] / $units} {set x [expr {$x + $env(IR_SOURCE_PITCH)}]} {
        puts $out [format "%.3f, %.3f, 0.5, %s" $x $y $volts]
      }
    }
  }
  close $out
  set_pdnsim_net_voltage -net $net -voltage $volts
  with_output_to_variable text { analyze_power_grid -net $net -vsrc $file -voltage_file $reports/8_ir_$net.csv }
  puts $text
  if {![regexp {Worstcase IR drop:\s+([-0-9.eE]+)} $text -> drop]} { error "ir: no worst drop reported for $net" }
  set pct [expr {100.0 * abs($drop) / $env(IR_SUPPLY_VOLTS)}]
  puts [format "ir: %s %s: worst drop %.2f mV, %.2f%% (at most %s%%)" [expr {$pct <= $env(IR_DROP_MAX_PCT) ? "pass" : "FAIL"}] $net [expr {1000 * abs($drop)}] $pct $env(IR_DROP_MAX_PCT)]
  if {$pct > $env(IR_DROP_MAX_PCT)} { incr failures }
}
if {$failures} { error "ir: drop over the limit" }
