# laypnr keeps the crossing nets, and the nets behind buffers later put on
# them, on Metal5 and TopMetal1 in its estimates, repairs and routes.
set_net_routing -layers Metal5-TopMetal1 [get_nets $::crossing_net_names]
