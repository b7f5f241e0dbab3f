# Before detailed routing: take the mesh above the top routing layer out of the router's
# view (flow/upper_grid.tcl); flow/post_detail_route.tcl puts it back
source $::env(FLOW_DIR)/upper_grid.tcl
upper_grid_hide
