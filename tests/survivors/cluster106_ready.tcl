# Cluster 106, first part: the ready register of every tile's crossbar output, which alone reads rx_ready_q
# Groups list tile 7 first, so that bit k of a one-bit group is tile k.
set cuts {}
set observed {
  ready 8 {
    u_xbar.g_output[7].u_output.ready_q
    u_xbar.g_output[6].u_output.ready_q
    u_xbar.g_output[5].u_output.ready_q
    u_xbar.g_output[4].u_output.ready_q
    u_xbar.g_output[3].u_output.ready_q
    u_xbar.g_output[2].u_output.ready_q
    u_xbar.g_output[1].u_output.ready_q
    u_xbar.g_output[0].u_output.ready_q
  }
  core_rst_n 1 {
    core_rst_n
  }
}
