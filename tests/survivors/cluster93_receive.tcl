# Cluster 93, second part: the memory block's response registers and every tile's memory port
# The read in the memory block's last stage and the memories' read data are cut, and both versions take the same
# values there. Groups list tile 7 first, so that bit k of a one-bit group is tile k.
set cuts {
  stage2_valid 1 {
    u_emem.stage2_valid_q
  }
  stage2 29 {
    u_emem.stage2_q
  }
  read_word 256 {
    u_emem.read_word
  }
}
set observed {
  rsp_valid 8 {
    u_emem.rsp_valid
  }
  receive_valid 8 {
    u_tile_7.u_mem_port.receive_valid
    u_tile_6.u_mem_port.receive_valid
    u_tile_5.u_mem_port.receive_valid
    u_tile_4.u_mem_port.receive_valid
    u_tile_3.u_mem_port.receive_valid
    u_tile_2.u_mem_port.receive_valid
    u_tile_1.u_mem_port.receive_valid
    u_tile_0.u_mem_port.receive_valid
  }
  receive_parity 8 {
    u_tile_7.u_mem_port.receive_parity
    u_tile_6.u_mem_port.receive_parity
    u_tile_5.u_mem_port.receive_parity
    u_tile_4.u_mem_port.receive_parity
    u_tile_3.u_mem_port.receive_parity
    u_tile_2.u_mem_port.receive_parity
    u_tile_1.u_mem_port.receive_parity
    u_tile_0.u_mem_port.receive_parity
  }
  receive_slot 56 {
    u_tile_7.u_mem_port.receive_slot
    u_tile_6.u_mem_port.receive_slot
    u_tile_5.u_mem_port.receive_slot
    u_tile_4.u_mem_port.receive_slot
    u_tile_3.u_mem_port.receive_slot
    u_tile_2.u_mem_port.receive_slot
    u_tile_1.u_mem_port.receive_slot
    u_tile_0.u_mem_port.receive_slot
  }
  receive_value 8 {
    u_tile_7.u_mem_port.receive_value
    u_tile_6.u_mem_port.receive_value
    u_tile_5.u_mem_port.receive_value
    u_tile_4.u_mem_port.receive_value
    u_tile_3.u_mem_port.receive_value
    u_tile_2.u_mem_port.receive_value
    u_tile_1.u_mem_port.receive_value
    u_tile_0.u_mem_port.receive_value
  }
}
