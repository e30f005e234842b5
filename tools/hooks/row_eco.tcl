# laypnr's detailed_route stops at this limit, with what is left counted by the
# stage.
lappend route_options -droute_time_limit 1200

# The tree's nets give way last to the nets that the ECO routes again.
lappend route_options -first_nets [lmap net [clock_tree_nets] {$net getName}]

# The tree stays on M6 and M7 (tools/hooks/row_groute.tcl).
set_net_routing -layers M6-M7 [lmap net [clock_tree_nets] {$net getName}]
