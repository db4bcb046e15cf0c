# Supply connections

# Connect the supply pins of buffers that repair added in this step, so that
# the saved database has no cell off the grid.
global_connect
