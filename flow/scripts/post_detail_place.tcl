# Placement adds port, repair and tie cells after the grid, so they join the supply nets here
global_connect
