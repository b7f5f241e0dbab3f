# After detailed routing: restore the mesh that flow/pre_detail_route.tcl took out, and stop
# if any shape differs from the saved ones
upper_grid_restore
