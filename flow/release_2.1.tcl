# release 2.1: the 160 MHz grade with release 1.3's spares, revision cells, decap and fill keep-outs
source flow/release_1.3.tcl

# power grid
# the worst drop of the first layout lay at the open east end of a centre rail, fed from its via
# stack 125 um to the west, as in release 1.3
set centre_edge_straps {layer Metal4 width 2.0 inset 3.0 spacing 2.0}

# clock tree
# every spare flip-flop is a sink of the tree, held in reset with its data tied low, so that a
# metal fix that uses it needs no new clock wire
set spare_flop_clock tree
# the capture registers at the outer end of each pair hang on their channel's tap rather than the
# strip's, which after routing arrived 0.15 ns earlier than the tree's estimate
set capture_tap channel
# the macros lead the earliest read capture register of their pair by 0.18 to 0.25 ns; counted
# from the middle of the channel, a lead of 0.25 ns left 0.12 ns against that register
set macro_clock_reference capture
set macro_clock_lead 0.18
# a buf_2 adds about 0.07 ns to a branch, so it goes in above that shortfall rather than 0.12 ns
set macro_branch_steps {0.75 sg13g2_dlygate4sd3_1 0.33 sg13g2_dlygate4sd1_1 0.07 sg13g2_buf_2}

# routing
# decap sized on the grade's own virus power of each region
set decap_regions_file flow/virus_regions_160.tsv
