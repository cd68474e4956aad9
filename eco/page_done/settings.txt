# the change's settings for the checks of the layout that it makes
# nets that the layer check's bad input wires on M1 and through V7: the released register's output and the lane
# register's output, the two nets that the change routes again (the same names on both levels)
bad_layer_nets: _09488_ _09585_
