# Metal-only change: the new stage from the spliced DEF
source $env(FLOW_LIB)/setup.tcl
read_def $env(METAL_WORK)/spliced.def
set block [ord::get_db_block]

# Core area and dont_touch marks of the base, which DEF does not carry
proc metal_core {x1 y1 x2 y2} { $::block setCoreArea [odb::Rect metal_core_area $x1 $y1 $x2 $y2] }
proc metal_inst_held {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "metal: no cell $name in the spliced DEF" }
  $inst setDoNotTouch 1
}
proc metal_net_held {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "metal: no net $name in the spliced DEF" }
  $net setDoNotTouch 1
}
source $env(METAL_WORK)/attributes.tcl
read_constraints 1
set_propagated_clock [all_clocks]
global_connect

# Database, DEF and netlist before extraction
set stage $env(METAL_STAGE)
save_stage $stage
write_verilog $results/$stage.v
write_sdc $results/$stage.sdc

# Parasitics and timing at each corner, with the paths through the change
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $results/$stage.spef
foreach corner $env(CORNERS) { read_spef -corner $corner $results/$stage.spef }
report_stage $stage
report_clocks $stage
foreach net $env(METAL_REPORT_NETS) {
  report_checks -through [get_nets $net] -path_delay max -format end -group_path_count 1
  report_checks -through [get_nets $net] -path_delay min -format end -group_path_count 1
}
