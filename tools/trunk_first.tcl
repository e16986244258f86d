# Clock trunks routed first

# Route the trunks before other nets
# Routed among the others, a trunk was narrowed to the least width for 10 um beside a jog.
set route_options [list -first_nets $::trunk_nets]
