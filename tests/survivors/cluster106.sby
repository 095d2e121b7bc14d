# Cluster 106 proof

[tasks]
ready ready_part
ready_fault ready_part
idle request_part
idle_fault request_part

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
ready_part: tcl cluster_pair.tcl original cluster106_ready.tcl
ready_part: tcl cluster_pair.tcl mutant cluster106_ready.tcl
ready_part: read_verilog -formal -sv -DREADY cluster106_pair.sv release_window.sv
request_part: tcl cluster_pair.tcl original cluster106_idle.tcl
request_part: read_verilog -formal -sv cluster106_pair.sv release_window.sv
ready_fault: chparam -set WINDOW 0 cluster106_pair
idle_fault: chparam -set WINDOW 8 cluster106_pair
hierarchy -top cluster106_pair
# The kit's tie cells of the revision field are read as boxes, and no compared signal depends on them
cutpoint -blackbox
prep -flatten -top cluster106_pair
# Start every register and memory word at 0, as the sign-off's own proofs do
memory_map
setundef -init -zero

[files]
original
mutant
models
cells.v
cluster_pair.tcl
cluster106_ready.tcl
cluster106_idle.tcl
cluster106_pair.sv
release_window.sv
