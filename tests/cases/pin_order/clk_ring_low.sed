# The ring clock input moved to the bottom of the west edge, below every other west pin
s/^\(clk_ring\tM4\t[0-9.]*\t\)[0-9.]*\t/\120.000\t/
