# ------------------------------------------------------------------------------
# eco_net_layers.tcl : laypnr layer range of the nets an ECO reroutes
# ------------------------------------------------------------------------------

# laypnr's routers keep these nets to the range; OpenROAD has only the
# global-route capacity that the stage lowers on Metal5.
set_net_routing -layers $::eco_net_layers $::eco_route_nets
