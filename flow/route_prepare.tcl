# Filler cells
# They go in before detailed routing, so that the router sees every row
# as it will be taped out. Decap cells are left out of the fill list,
# since on this kit they gave Metal1 spacing errors after routing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
