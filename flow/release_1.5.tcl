# release 1.5: release 2.2's function at 140 MHz on an outline 15% smaller than release 1.4's
source flow/release_2.2.tcl

# floorplan
# sizes derived in the specification (Release 1.5, floorplan): the stack of four pairs with
# their channels and gaps sets the core height, and the strips and the centre the width
set die_width 2307.84
set die_height 1538.46
set strip_width 40.0
set pin_channel 94.0
set pair_gap 10.0
# the starting utilization that this outline gives, by the specification's definition
set planned_utilization 0.642

# port registers
# the match pins are spread over the middle third of the west edge so that their registers fit
# into the strip, and match_named takes match_valid with one bit of match_domains from across it
set match_register_distance 550

# power grid
# the 40 um strips lie between the regular stripes of one net or the other
set strip_stripes 1

# timing repair
# the release keeps +0.47 ns at the sign-off and +0.40 ns with the fill's bound, so the repairs
# after the tree and after routing aim at 0.3 ns of slack, as the 160 MHz grade's do
set setup_margin 0.3

# routing
set decap_regions_file flow/virus_regions_r15.tsv
