# Memory block that grants a tile's read while its previous read is still in the first stage
s/^    assign busy\[i\] = (stage1_valid_q && !stage1_q.write && stage1_q.tile == 3'(i))$/    assign busy[i] = 1'b0/
