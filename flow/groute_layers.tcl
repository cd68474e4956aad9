# global routing on the signal layers, for every stage that routes globally

# capacity held back on each layer. No layer is near full, so an adjustment moves wire only where it leaves a
# layer fewer tracks than the router would use. The detailed router lays the vertical wire of mid-length nets on
# M5, where the global route put it on M3 and M7 (1.61 times the routed length on M7, 0.74 on M5 in r22), so M3
# and M7 keep less capacity; the horizontal layers are within 9% and keep a quarter back (r22)
foreach {layer adjustment} {M2 0.25 M3 0.45 M4 0.25 M5 0.25 M6 0.25 M7 0.75} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Layers are chosen without timing. With timing the router prices each layer by the RC table in use, whose fitted
# capacitance carries the global route's own shortfall on M5, so it laid on M7 what the detailed router puts on M5,
# and a refit on those routes made M5 dearer still (r18a).
set groute_critical_nets 0
