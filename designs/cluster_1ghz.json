{
 "top": "lec_cluster",
 "files": [
  "build/rev13/src/rtl/sync_2ff.sv",
  "build/rev13/src/rtl/clock_gate.sv",
  "build/rev13/src/rtl/clock_div.sv",
  "build/rev13/src/rtl/sram_256x128.sv",
  "build/rev13/src/rtl/instr_mem.sv",
  "build/rev13/src/rtl/sequencer.sv",
  "build/rev13/src/rtl/window.sv",
  "build/rev13/src/rtl/processor.sv",
  "build/rev13/src/rtl/net_port.sv",
  "build/rev13/src/rtl/mem_port.sv",
  "build/rev13/src/rtl/ring_node.sv",
  "build/rev13/src/rtl/revision.sv",
  "build/rev13/src/rtl/tile_regs.sv",
  "build/rev13/src/rtl/lec_tile.sv",
  "build/rev13/src/rtl/sram_256x64.sv",
  "build/rev13/src/rtl/rr_arbiter.sv",
  "build/rev13/src/rtl/flit_buffer.sv",
  "build/rev13/src/rtl/xbar_output.sv",
  "build/rev13/src/rtl/xbar.sv",
  "build/rev13/src/rtl/emem.sv",
  "build/rev13/src/rtl/west_gearbox.sv",
  "build/rev13/src/rtl/east_gearbox.sv",
  "build/rev13/src/rtl/ring_master.sv",
  "build/rev13/src/rtl/cycle_barrier.sv",
  "build/rev13/src/rtl/clock_reset.sv",
  "build/rev13/src/rtl/lec_cluster.sv"
 ],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_ring",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_link_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lec_cluster_tb",
  "files": [
   "build/rev13/src/tb/lec_model.sv",
   "build/rev13/src/tb/lec_programs.sv",
   "build/rev13/src/tb/lec_cluster_tb.sv"
  ],
  "inc": [
   "build/rev13/src/tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=reset_core",
   "+test=reset_link",
   "+test=reset_ring",
   "+test=memory",
   "+test=credits",
   "+test=backpressure",
   "+test=token_waits",
   "+test=slow_stop",
   "+test=ring +ring_ns=10",
   "+test=regmap +ring_ns=10"
  ],
  "timescale": "1ns/1ps"
 },
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "lec_tile"
 ],
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/1ghz/cluster_func.sdc"
  ]
 },
 "inc": [],
 "spec": "doc/interface.rst",
 "model": "build/rev13/src/tb/lec_model.sv",
 "platform": "asap7",
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
