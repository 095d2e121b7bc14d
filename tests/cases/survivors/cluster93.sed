# Cluster 93: the response data register of the memory port loaded on every clk_core edge, not only on net edges
/^      rsp_data_q  <= mem_rsp_data\[8:0\];$/{
n
n
a\    rsp_data_q  <= mem_rsp_data[8:0];
}
