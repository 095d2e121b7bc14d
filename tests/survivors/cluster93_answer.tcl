# Cluster 93, first part: the memory block's answers, in the original cluster alone
# The requests, the barrier mask and the memories' read data are cut.
set cuts {
  req_valid 8 {
    u_emem.req_valid
  }
  req_data 256 {
    u_emem.req_data
  }
  mask 8 {
    u_emem.mask
  }
  read_word 256 {
    u_emem.read_word
  }
}
set observed {
  rsp_valid 8 {
    u_emem.rsp_valid
  }
  stage2_valid 1 {
    u_emem.stage2_valid_q
  }
  stage2 29 {
    u_emem.stage2_q
  }
}
