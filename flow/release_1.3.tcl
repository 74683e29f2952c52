# release 1.3

# placement
set revision_cells 1
# spare clusters cover every register within this Manhattan radius, 20 um inside the 150 um
# target, which leaves room for the legalizer and the repairs to move them
set spare_cells 1
set spare_cover_radius 130.0
set spare_kinds {flop sg13g2_dfrbp_1 inv sg13g2_inv_2 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1}
# two of these in each cluster, in turn, so that each kind stands in two clusters of five
set spare_extra_kinds {xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 buf sg13g2_buf_2}
set spare_extras 2
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

# routing
# decap in free sites before detailed routing, up to nine times the virus's switched capacitance
# of each 100 um region (sizing rule in the specification), in the middle half of every gap
set decap_insertion 1
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_ratio 9.0
set decap_site_share 0.5
set decap_region_size 100.0
set decap_regions_file flow/virus_regions.tsv
set decap_capacitance_file runs/decap_capacitance.tsv
set decap_corner typ_1p20V_25C

# last violations
# ECO 1's hold repair, routing and finish stages run on the release's routed database against
# its sign-off parasitics, and ECO 2's fill stage on their result
set hold_eco_start_stage finish
set fill_start_stage eco1/finish
set trunk_fill_keepout 1
# the fill's bound found the trunk nets still gaining up to 71 fF (28%), partly
# from fill beside and over their wires below Metal5, so every wire of these nets keeps 3 um from
# fill on its own layer and on the layers next to it
set trunk_net_pattern clk_trunk_*
set trunk_net_fill_space 3.0
