# RTL of the tile for the search of netlist terms, flat, with the searched signals kept
read_liberty -lib {LIB_DIR}/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_liberty -lib {LIB_DIR}/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
read_liberty -lib {LIB_DIR}/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -lib {LIB_DIR}/fakeram_256x128.lib
read_slang --top lec_tile {RTL_FILES}
hierarchy -top lec_tile
proc
flatten
setattr -set keep 1 w:u_sequencer.token_missing w:u_sequencer.ir_valid_next w:u_tile_regs.reg_valid w:u_tile_regs.reg_write w:u_tile_regs.reg_index w:u_tile_regs.reg_wdata w:u_tile_regs.reg_rdata w:u_ring_node.request_sync
opt_clean
techmap
opt_clean
write_json {OUT}
