# Supply connections

# Connect the supply pins of cells added by this step
global_connect
