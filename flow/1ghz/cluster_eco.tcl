# Cluster ECO stage of the 1 GHz grade: hold in scan shift
# The layout stages time the functional constraints alone. In shift every register of the core family is timed
# on clk_core, so the mean arrival that the port budgets count from moves, and the east ports count from clk_core
# in place of the forwarded clock. Hold is repaired here once more, on the routed design and its extracted wires,
# at both corners with the shift constraints.
source $env(FLOW_LIB)/setup.tcl
source $env(FLOW_LIB)/eco.tcl

# Shift constraints as sign-off reads them, scan_en held; the flat timing checks functional mode afterwards
set env(SDC_FILE) $env(SDC_SHIFT_FILE)
set ::hold_scan_enable 1
eco_open 7_trim
report_stage 8_eco_before

repair_timing -hold -hold_margin $env(HOLD_MARGIN)

# Buffer every input port again that timing repair left driving logic directly
# Setup repair removes buffers, and it took the one on rst_link_n in cluster-07.
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets -of_objects $port]
  if {$net eq ""} continue
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set bare {}
  foreach pin $loads {
    if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend bare $pin }
  }
  if {[llength $bare] == 0 || [llength $loads] != [llength $bare]} continue
  set name [get_full_name $port]
  insert_buffer -buffer_cell $env(PORT_BUFFER) -net [get_full_name $net] -buffer_name eco_port -net_name eco_port
  puts "8_eco: buffered input port $name"
}

# Placement is settled, so the guide regions go: the hold buffers crowd the small clock region near the pin,
# and the final layout carries no region that a later legality check holds cells to
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

flow_hook eco
eco_close 8_eco
