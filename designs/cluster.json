{
 "top": "lec_cluster",
 "files": [
  "rtl/sync_2ff.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_div.sv",
  "rtl/sram_256x128.sv",
  "rtl/instr_mem.sv",
  "rtl/sequencer.sv",
  "rtl/window.sv",
  "rtl/processor.sv",
  "rtl/net_port.sv",
  "rtl/mem_port.sv",
  "rtl/ring_node.sv",
  "rtl/revision.sv",
  "rtl/tile_regs.sv",
  "rtl/lec_tile.sv",
  "rtl/sram_256x64.sv",
  "rtl/rr_arbiter.sv",
  "rtl/flit_buffer.sv",
  "rtl/xbar_output.sv",
  "rtl/xbar.sv",
  "rtl/emem.sv",
  "rtl/west_gearbox.sv",
  "rtl/east_gearbox.sv",
  "rtl/ring_master.sv",
  "rtl/cycle_barrier.sv",
  "rtl/clock_reset.sv",
  "rtl/lec_cluster.sv"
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
   "tb/lec_model.sv",
   "tb/lec_programs.sv",
   "tb/lec_cluster_tb.sv"
  ],
  "inc": [
   "tb"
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
 "model": "tb/lec_model.sv",
 "platform": "asap7",
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
