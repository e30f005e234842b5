# Without a time limit laypnr's detailed_route rests after two starts that leave
# many violations. With one it starts again while the count falls.
lappend route_options -droute_time_limit 1800

# The tree's nets are routed first and give way last, so that the signal route
# leaves them on their guides.
lappend route_options -first_nets [lmap net [clock_tree_nets] {$net getName}]

# The tree stays on M6 and M7 (tools/hooks/row_groute.tcl).
set_net_routing -layers M6-M7 [lmap net [clock_tree_nets] {$net getName}]
