# Tile 108: the gap decode that loads hit_q, stuck at 1
s/^\(      if (in_frame_q && \)count_q == GAP_START\() begin\)$/\11'b1\2/
