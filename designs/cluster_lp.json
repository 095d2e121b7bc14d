{
 "top": "lec_cluster",
 "files": [
  "build/lp/src/rtl/sync_2ff.sv",
  "build/lp/src/rtl/clock_gate.sv",
  "build/lp/src/rtl/clock_div.sv",
  "build/lp/src/rtl/sram_256x128.sv",
  "build/lp/src/rtl/instr_mem.sv",
  "build/lp/src/rtl/sequencer.sv",
  "build/lp/src/rtl/window.sv",
  "build/lp/src/rtl/processor.sv",
  "build/lp/src/rtl/net_port.sv",
  "build/lp/src/rtl/mem_port.sv",
  "build/lp/src/rtl/ring_node.sv",
  "build/lp/src/rtl/revision.sv",
  "build/lp/src/rtl/tile_regs.sv",
  "build/lp/src/rtl/lec_tile.sv",
  "build/lp/src/rtl/sram_256x64.sv",
  "build/lp/src/rtl/rr_arbiter.sv",
  "build/lp/src/rtl/flit_buffer.sv",
  "build/lp/src/rtl/xbar_output.sv",
  "build/lp/src/rtl/xbar.sv",
  "build/lp/src/rtl/emem.sv",
  "build/lp/src/rtl/west_gearbox.sv",
  "build/lp/src/rtl/east_gearbox.sv",
  "build/lp/src/rtl/ring_master.sv",
  "build/lp/src/rtl/cycle_barrier.sv",
  "build/lp/src/rtl/clock_reset.sv",
  "build/lp/src/rtl/lec_cluster.sv"
 ],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.1765,
   "target_ns": 1.1765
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
   "constraints/cluster_func.sdc"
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
