# Release 1.2 on the cluster: revision 0x12
metal_revision u_ring_master/u_revision 0x12
