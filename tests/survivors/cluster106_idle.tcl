# Cluster 106, second part: the requests for the tiles' crossbar outputs, in the original cluster alone
# A tile's sends are cut where its queue meets the packer, so that its reset still holds them off. Groups list
# tile 7 first.
set cuts {
  used 32 {
    u_tile_7.u_net_port.used
    u_tile_6.u_net_port.used
    u_tile_5.u_net_port.used
    u_tile_4.u_net_port.used
    u_tile_3.u_net_port.used
    u_tile_2.u_net_port.used
    u_tile_1.u_net_port.used
    u_tile_0.u_net_port.used
  }
  flit 248 {
    u_tile_7.u_net_port.flit
    u_tile_6.u_net_port.flit
    u_tile_5.u_net_port.flit
    u_tile_4.u_net_port.flit
    u_tile_3.u_net_port.flit
    u_tile_2.u_net_port.flit
    u_tile_1.u_net_port.flit
    u_tile_0.u_net_port.flit
  }
  local_parity 1 {
    local_parity
  }
}
set observed {
  request 100 {
    u_xbar.request
  }
  core_rst_n 1 {
    core_rst_n
  }
}
