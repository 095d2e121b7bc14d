# Tile 108 proof

[tasks]
outputs
outputs_fault

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top ring_node original/ring_node.sv original/sync_2ff.sv
rename ring_node ring_node_original
read_slang --top ring_node mutant/ring_node.sv mutant/sync_2ff.sv
rename ring_node ring_node_mutant
outputs: read_verilog -formal -sv ring_node_pair.sv
outputs_fault: read_verilog -formal -sv -DNODE_ID_FREE ring_node_pair.sv
prep -top ring_node_pair
# Start every register at 0, as the sign-off's own proofs do, because the RTL resets only part of the node
setundef -init -zero

[files]
original/ring_node.sv original/ring_node.sv
original/sync_2ff.sv original/sync_2ff.sv
mutant/ring_node.sv mutant/ring_node.sv
mutant/sync_2ff.sv mutant/sync_2ff.sv
ring_node_pair.sv
