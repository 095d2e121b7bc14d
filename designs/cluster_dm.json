{
 "top": "lec_cluster_dm",
 "files": [
  "build/dm/src/rtl/sync_2ff.sv",
  "build/dm/src/rtl/clock_gate.sv",
  "build/dm/src/rtl/clock_div.sv",
  "build/dm/src/rtl/sram_256x128.sv",
  "build/dm/src/rtl/instr_mem.sv",
  "build/dm/src/rtl/sequencer.sv",
  "build/dm/src/rtl/window.sv",
  "build/dm/src/rtl/processor.sv",
  "build/dm/src/rtl/net_port.sv",
  "build/dm/src/rtl/mem_port.sv",
  "build/dm/src/rtl/ring_node.sv",
  "build/dm/src/rtl/revision.sv",
  "build/dm/src/rtl/tile_regs.sv",
  "build/dm/src/rtl/lec_tile.sv",
  "build/dm/src/rtl/sram_2048x39.sv",
  "build/dm/src/rtl/rr_arbiter.sv",
  "build/dm/src/rtl/flit_buffer.sv",
  "build/dm/src/rtl/xbar_output.sv",
  "build/dm/src/rtl/xbar.sv",
  "build/dm/src/rtl/emem.sv",
  "build/dm/src/rtl/west_gearbox.sv",
  "build/dm/src/rtl/east_gearbox.sv",
  "build/dm/src/rtl/ring_master.sv",
  "build/dm/src/rtl/cycle_barrier.sv",
  "build/dm/src/rtl/clock_reset.sv",
  "build/dm/src/rtl/lec_cluster.sv"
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
   "build/dm/src/tb/lec_model.sv",
   "build/dm/src/tb/lec_programs.sv",
   "build/dm/src/tb/lec_cluster_tb.sv"
  ],
  "inc": [
   "build/dm/src/tb"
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
  "fakeram7_2048x39",
  "fakeram_256x128",
  "lec_tile_dm"
 ],
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/dm/cluster_func.sdc"
  ]
 },
 "inc": [],
 "spec": "doc/interface.rst",
 "model": "build/dm/src/tb/lec_model.sv",
 "platform": "asap7",
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
