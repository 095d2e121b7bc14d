# The derivative's reserved row of node 8 starting at register 11
s/^     - 10 to 63$/     - 11 to 63/
