# the change's settings for the checks of the layout that it makes
# nets that the layer check's bad input wires on M1 and through V7: the released register's output and the lane
# register's output, the two nets that the change routes again (the same names on both levels)
bad_layer_nets: _09488_ _09585_
# levels on which the equivalence checker's run on the routed netlist with the change undone must fail and name the
# read data or the interrupt (make equivalence-final-bad): on pqd_tall that run ends inconclusive when its 300 s
# budget runs out, naming no suspect (r66), so the bad input stands on pqd alone
equivalence_bad_levels: pqd
