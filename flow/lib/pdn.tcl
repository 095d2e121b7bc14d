# Power grid stage
source $env(FLOW_LIB)/setup.tcl
load_design 2_floorplan

# Supplies of every cell and macro
add_global_connection -net $env(POWER_NET) -pin_pattern {^VDD$} -power
add_global_connection -net $env(GROUND_NET) -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $env(POWER_NET) -ground $env(GROUND_NET)

# Grid of the design where it has its own, else rails, straps and macro connections
if {[file exists $design_dir/pdn.tcl]} {
  source $design_dir/pdn.tcl
} else {
  # Rails and straps, with the top straps as the block's supply pins
  define_pdn_grid -name core -voltage_domains Core -pins $env(PDN_PIN_LAYER)
  foreach layer $env(PDN_RAIL_LAYERS) {
    add_pdn_stripe -grid core -layer $layer -width $env(PDN_RAIL_WIDTH) -followpins
  }
  foreach {layer width spacing pitch offset} $env(PDN_STRAPS) {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  foreach {lower upper} $env(PDN_CONNECTS) {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }

  # Macros: their supply straps meet the grid's lowest straps above them
  set macro_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} continue
    [$inst getMaster] getName
  }]]
  if {[llength $macro_masters]} {
    define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains Core \
      -halo [lrepeat 4 $env(MACRO_HALO)]
    foreach {lower upper} $env(PDN_MACRO_CONNECTS) {
      add_pdn_connect -grid macros -layers [list $lower $upper]
    }
  }
}

pdngen

# Keep supply pins on the pin layer alone; pdngen also pins rails and straps of other layers where they meet
# the die edge, which the next level must not connect to
set pin_layer [[[ord::get_db] getTech] findLayer $env(PDN_PIN_LAYER)]
set removed 0
foreach name [list $env(POWER_NET) $env(GROUND_NET)] {
  foreach bterm [[[ord::get_db_block] findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $pin_layer} {
          lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr removed
        }
      }
      if {[llength $kept] == [llength [$bpin getBoxes]]} continue
      odb::dbBPin_destroy $bpin
      if {![llength $kept]} continue
      set bpin [odb::dbBPin_create $bterm]
      foreach box $kept { odb::dbBox_create $bpin $pin_layer {*}$box }
      $bpin setPlacementStatus FIRM
    }
  }
}
puts "pdn: removed $removed supply pin shapes off $env(PDN_PIN_LAYER)"

# Every supply pin on its net
global_connect
check_power_grid -net $env(POWER_NET)
check_power_grid -net $env(GROUND_NET)

flow_hook pdn
save_stage 3_pdn
