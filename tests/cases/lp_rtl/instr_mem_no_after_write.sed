# Instruction memory gate closed at the clock after a write
/\.enable/s/ || write_q\[m\]//
