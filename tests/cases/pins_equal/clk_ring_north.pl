# Move clk_ring 0.144 um north along its edge, which keeps its side and its place in the order
s{(^    - clk_ring \+ NET clk_ring .*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)}{$1 . ($2 + 144)}mse
  or die "pins equal: no placed pin clk_ring\n";
