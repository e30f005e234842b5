# set_routing_layers -clock leaves out nets that reach a macro's clock pin, so
# the feeds into the tiles' clock pins took the signal layers: one ran 60 um of
# its 100 um on M4 and reached its tile 13 ps late at FF. laypnr keeps the tree's
# nets on M6 and M7 by set_net_routing, in the routers and repairs of this and
# the later stages.
set_net_routing -layers M6-M7 [lmap net [clock_tree_nets] {$net getName}]
