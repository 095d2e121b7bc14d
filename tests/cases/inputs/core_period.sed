# Release tile core period at 1 GHz
s/^\(create_clock -name clk_core -period\) 1176\.5 /\1 1000 /
