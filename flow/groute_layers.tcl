# global routing on the signal layers, for every stage that routes globally

# capacity held back on each layer; every layer stays far from full, so the layer split hardly moves with these
# values (r18a)
foreach {layer adjustment} {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Layers are chosen without timing. With timing the router prices each layer by the RC table in use, whose fitted
# capacitance carries the global route's own shortfall on M5, so it laid on M7 what the detailed router puts on M5,
# and a refit on those routes made M5 dearer still (r18a).
set groute_critical_nets 0
