# Cluster power grid of the deep-memory derivative

# Placement regions are made here, after the floorplan stage's scan swap, which makes the flops anew
source $design_dir/regions.tcl

# Rails and straps in the band as in the tile, and M7 straps over the whole die as the cluster's supply pins
define_pdn_grid -name core -voltage_domains Core -pins $env(PDN_PIN_LAYER)
foreach layer $env(PDN_RAIL_LAYERS) {
  add_pdn_stripe -grid core -layer $layer -width $env(PDN_RAIL_WIDTH) -followpins
}
foreach {layer width spacing pitch offset} $env(PDN_STRAPS) {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
lassign $env(PDN_M7) width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
foreach {lower upper} $env(PDN_CONNECTS) {
  add_pdn_connect -grid core -layers [list $lower $upper]
}
# Vias between M6 and M7 take a wider cut pitch than pdngen's own, which breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $env(PDN_V6_CUT_PITCH)

# Tiles: the M7 straps cross their M6 supply pins
define_pdn_grid -name tiles -macro -cells $env(TILE_NAME) -voltage_domains Core -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $env(PDN_V6_CUT_PITCH)

# Bank SRAMs: their M4 supply straps meet the M5 straps over them
define_pdn_grid -name memories -macro -cells $env(DM_SRAM) -voltage_domains Core \
  -halo [lrepeat 4 $env(MACRO_HALO)]
foreach {lower upper} $env(PDN_MACRO_CONNECTS) {
  add_pdn_connect -grid memories -layers [list $lower $upper]
}
