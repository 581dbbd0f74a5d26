# ---------------------------------------------------------------
# layers.tcl  Global-route capacity held back on each layer
# ---------------------------------------------------------------

# The share of each layer's tracks that the global route leaves to the
# detailed router, for its vias, its pin access and the clock trunk's wide
# rule. The repair stage's global route and the route stage read the same
# values, so that the overflow judged after placement is the one that the
# router meets. ROUTE_ADJUSTMENTS lists LAYERS:SHARE items, separated by
# commas; MAX stands for the level's top routing layer.
set adjustments {M2 0.30 M3-MAX 0.20}
if {[info exists ::env(ROUTE_ADJUSTMENTS)] && $::env(ROUTE_ADJUSTMENTS) ne ""} {
  set adjustments [split [string map {, :} $::env(ROUTE_ADJUSTMENTS)] :]
}
foreach {layers share} $adjustments {
  set_global_routing_layer_adjustment [string map [list MAX $::env(MAX_LAYER)] $layers] $share
}
puts "layers: global-route adjustments $adjustments"
