# Grade tile core period at 850 MHz
s/^\(create_clock -name clk_core -period\) 1000 /\1 1176.5 /
