# ----------------------------------------------------------------------
# r21_route.tcl: route the fix's nets around held wiring
# ----------------------------------------------------------------------

set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $kit/lef/$macro.lef
}
read_def $::env(SCRATCH_DEF)

# Every net of the scratch design is one of the fix. The wiring of all
# other nets stands in one special net, which the router keeps.
set top_layer $::env(FIX_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -verbose

detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -output_drc $::env(ROUTE_DRC) -or_seed 1 -verbose 1

write_def $::env(ROUTED_DEF)
