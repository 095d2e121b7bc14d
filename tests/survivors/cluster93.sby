# Cluster 93 proof

[tasks]
answer memory_part
answer_fault memory_part
receive port_part
receive_fault port_part

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
answer: tcl cluster_pair.tcl original cluster93_answer.tcl
answer_fault: tcl cluster_pair.tcl damaged cluster93_answer.tcl original
memory_part: read_verilog -formal -sv cluster93_pair.sv
port_part: tcl cluster_pair.tcl original cluster93_receive.tcl
port_part: tcl cluster_pair.tcl mutant cluster93_receive.tcl
receive: read_verilog -formal -sv -DRECEIVE cluster93_pair.sv
receive_fault: read_verilog -formal -sv -DRECEIVE -DSTRICT cluster93_pair.sv
hierarchy -top cluster93_pair
# The kit's tie cells of the revision field are read as boxes, and no compared signal depends on them
cutpoint -blackbox
prep -flatten -top cluster93_pair
# Start every register and memory word at 0, as the sign-off's own proofs do
memory_map
setundef -init -zero

[files]
original
mutant
damaged
models
cells.v
cluster_pair.tcl
cluster93_answer.tcl
cluster93_receive.tcl
cluster93_pair.sv
