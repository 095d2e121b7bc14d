# Release 1.2 on the tile: WAITED in ERRORS and revision 0x12

# Any awaited token missing, from the sequencer's check terms
metal_take spare_04_nor2x1_0
metal_connect spare_04_nor2x1_0 A _07926_
metal_connect spare_04_nor2x1_0 B _08059_
metal_connect spare_04_nor2x1_0 Y eco12_token_present
metal_take spare_04_nand2x1_0
metal_connect spare_04_nand2x1_0 A eco12_token_present
metal_connect spare_04_nand2x1_0 B _03239_
metal_connect spare_04_nand2x1_0 Y eco12_token_missing

# WAITED register: set by a held step with a token missing, kept until a write of 1 to bit 2 of ERRORS.
# The write strobe of ERRORS is built again from the access and index terms: its own net runs on M5 and M6,
# which a new branch would have the router lay again.
metal_take spare_09_sdfhx1_0
set waited_n [metal_pin_net spare_09_sdfhx1_0 QN]
metal_take spare_09_nor2x1_0
metal_connect spare_09_nor2x1_0 A _07336_
metal_connect spare_09_nor2x1_0 B _03679_
metal_connect spare_09_nor2x1_0 Y eco12_errors_write
metal_take spare_09_aoi21x1_0
metal_connect spare_09_aoi21x1_0 A1 eco12_errors_write
metal_connect spare_09_aoi21x1_0 A2 _07344_
metal_connect spare_09_aoi21x1_0 B $waited_n
metal_connect spare_09_aoi21x1_0 Y eco12_waited_kept
metal_take spare_09_ao22x1_0
metal_connect spare_09_ao22x1_0 A1 _08093_
metal_connect spare_09_ao22x1_0 A2 eco12_token_missing
metal_connect spare_09_ao22x1_0 B1 net1181
metal_connect spare_09_ao22x1_0 B2 eco12_waited_kept
metal_connect spare_09_ao22x1_0 Y eco12_waited_next
metal_connect spare_09_sdfhx1_0 D eco12_waited_next

# Read data bit 2: WAITED when ERRORS is read, captured with the other bits
metal_take spare_09_nor2x1_1
metal_connect spare_09_nor2x1_1 A _03679_
metal_connect spare_09_nor2x1_1 B $waited_n
metal_connect spare_09_nor2x1_1 Y eco12_waited_read
metal_take spare_09_aoi22x1_0
metal_connect spare_09_aoi22x1_0 A1 eco12_waited_read
metal_connect spare_09_aoi22x1_0 A2 net1417
metal_connect spare_09_aoi22x1_0 B1 _08496_
metal_connect spare_09_aoi22x1_0 B2 _08496_
metal_connect spare_09_aoi22x1_0 Y eco12_read_data_n
metal_take spare_09_invx2_0
metal_connect spare_09_invx2_0 A eco12_read_data_n
metal_connect spare_09_invx2_0 Y eco12_read_data
metal_connect {u_ring_node/rdata_q[2]$_DFFE_PP_} D eco12_read_data

# Revision 1.2
metal_revision u_tile_regs/u_revision 0x12
