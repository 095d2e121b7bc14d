# Cluster integration constraints
# Read after the chip's clocks, with a cluster placed from its timing model. The model keeps every boundary arc
# but not the clock that the cluster forwards, nor the cycles of its link clock. Set cluster_instances to the
# cluster instances first, or every lec_cluster cell of the current design is taken.

# Cluster instances
if {![info exists cluster_instances]} {
  set cluster_instances [lmap cell [get_cells -filter "ref_name == lec_cluster" *] { get_full_name $cell }]
}

foreach cluster $cluster_instances {
  set link_clock [string map {/ _} $cluster]_clk_link_out

  # Forwarded link clock
  # The model passes clk_core to clk_link_out as a plain arc, so the division by four is restored here: one
  # clk_core pulse in four, as the cluster's link clock gate passes it.
  create_generated_clock -name $link_clock -source [get_pins $cluster/clk_core] -edges {1 2 9} \
    [get_pins $cluster/clk_link_out]

  # East port cycles
  # The model relates the east registers to clk_core, where they run on the link clock. An east output is
  # launched and an east input captured once in four clk_core cycles, on the forwarded clock's own edges.
  set_multicycle_path -setup -start 4 -from [get_pins $cluster/clk_core] -to [get_clocks $link_clock]
  set_multicycle_path -hold -start 3 -from [get_pins $cluster/clk_core] -to [get_clocks $link_clock]
  set_multicycle_path -setup -end 4 -from [get_clocks $link_clock] -to [get_pins $cluster/east_*]
  set_multicycle_path -hold -end 3 -from [get_clocks $link_clock] -to [get_pins $cluster/east_*]
}
