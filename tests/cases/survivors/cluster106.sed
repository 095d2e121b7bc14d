# Cluster 106: the receive ready register of the net port loaded on the edges between net edges instead
/^      rx_ready_q <= rst_n;$/i\    end else begin
