# release 2.2: release 2.1 with the clock power of idle registers and SRAM clock edges recovered
source flow/release_2.1.tcl

# power grid
# the Metal4 straps at the centre's edges took the tracks beside the east edge, where the first
# global route overflowed, and the drop keeps its margin without them
set centre_edge_straps {}

# placement
# the timing-driven placement of release 2.2's netlist put inverters on read data nets, between the
# pin and its capture register
set read_nets_kept 1
# the cells swell where routes fill 90% of the tracks, because the stripes' via stacks take the
# horizontal tracks at every rail and the tree, repair and hold cells come after placement
set place_routability_target 0.9
