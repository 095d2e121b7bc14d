# Release 1.2's reserved row of node 8 ending at register 62
s/^     - 3 to 63$/     - 3 to 62/
