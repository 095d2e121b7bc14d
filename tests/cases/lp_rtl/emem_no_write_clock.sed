# Emulated memory gate that opens for reads only, so a write-back never reaches its bank
/\.enable/s/(access)/(stage1_valid_q \&\& access_bank == 2'(b))/
