// Debug monitor, not part of any check: bound into the cluster bench, it prints every token wait of each tile
// with the step, the processors whose token is missing, their slots, the parity and the design cycles done.
// Build: the bench check's Verilator command (its build.log.cmd) with this file appended and its own --Mdir.
module dbg_mon;
`define MON(T) \
  always @(posedge lec_cluster_tb.dut.u_tile_``T``.u_sequencer.clk) \
    if (lec_cluster_tb.dut.u_tile_``T``.u_sequencer.rst_n && lec_cluster_tb.dut.u_tile_``T``.u_sequencer.token_wait) \
      $display("MON t=%0t tile %0d wait step %0d hold %b missing %b slots %h par %b done %0d", $time, T, \
        lec_cluster_tb.dut.u_tile_``T``.u_sequencer.candidate_step, lec_cluster_tb.dut.u_tile_``T``.u_sequencer.hold, \
        lec_cluster_tb.dut.u_tile_``T``.u_sequencer.token_missing, lec_cluster_tb.dut.u_tile_``T``.u_sequencer.candidate_slot, \
        lec_cluster_tb.dut.u_tile_``T``.u_sequencer.candidate_parity, lec_cluster_tb.dut.u_tile_``T``.u_sequencer.cycles_done_q);
  `MON(0)
  `MON(1)
  `MON(2)
  `MON(3)
  `MON(4)
  `MON(5)
  `MON(6)
  `MON(7)
endmodule
bind lec_cluster_tb dbg_mon u_dbg_mon();
