# Instruction memory gate that stays closed at the first clock after reset
/\.enable/s/!read_q || //
