# release 1.4 starts from release 1.3's routed, filled layout in its own build folder
set r14_start_dir [expr {[info exists ::env(R14_START_DIR)] ? $::env(R14_START_DIR) : "$build_dir/release_1.3/eco2/finish"}]
set r14_dir [expr {[info exists ::env(R14_DIR)] ? $::env(R14_DIR) : "$build_dir/release_1.4"}]

# the revision's masks: the touched nets are routed on these layers alone, and every other wire,
# via and fill shape above them is held
set r14_route_layers {Metal1 Via1 Metal2 Via2 Metal3}
set r14_signal_layers Metal2-Metal3
set r14_top_layer Metal3

# fill removed from the new wires' way keeps the kit's fill space plus this margin
set r14_fill_margin 0.1

# a neighbour's wire this close to a touched net's pin is routed again with it, where it may be
set r14_access_margin 0.6

# the metal fill's spaces to other wires, as release 1.3's fill kept them
set eco2_fill_spaces [expr {[info exists ::env(R14_FILL_SPACES)] ? $::env(R14_FILL_SPACES) : "$build_dir/release_1.3/eco2/fill/fill_spaces.txt"}]
