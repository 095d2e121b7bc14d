# Let a write of 1 to bit 2 of ERRORS clear WAITED in a cycle that also sets it
s/waited_q    <= token_wait || (waited_q && !(write_errors && reg_wdata\[2\]));/waited_q    <= (token_wait || waited_q) \&\& !(write_errors \&\& reg_wdata[2]);/
