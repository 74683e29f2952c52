# ECO 2 starts from the routed database of release 1.1, and a grade's fill from the grade's own
set eco_start_dir $build_dir/[expr {[info exists fill_start_stage] ? $fill_start_stage : "eco1/finish"}]
set eco_dir $build_dir/eco2

# sign-off parasitics of the start, one file for each corner's scenes
set eco_parasitics $eco_dir/start_parasitics/parasitics
set eco_spef_files {
    slow slow_1p08V_125C
    fast fast_1p32V_m40C
    shift_slow slow_1p08V_125C
    shift_fast fast_1p32V_m40C
}

# fillers
# the widest plain fillers first, as they carry the most Activ for each site; no decap cell,
# because its Metal1 was never seen by the router
set eco_filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# metal fill
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
# fill keeps 1.0 um from clock wires where other wires get the kit's 0.42 um, and leaves the
# halo in front of each SRAM's pin edge empty on the layers of its pins and below
set clock_fill_space 1.0
# fill kept off the footprint of the clock trunks on the layers above and below them (1), or
# only beside them (0)
if {![info exists trunk_fill_keepout]} {
    set trunk_fill_keepout 0
}
set sram_pin_fill_layers {Metal1 Metal2 Metal3 Metal4}
set sram_pin_fill_depth $macro_halo
# every net of a setup path whose slack at the start is under CRITICAL_FILL_SLACK ns keeps
# critical_fill_space from fill on its own layers and off its footprint on the layers next to them;
# unset leaves those nets to the rule
set critical_fill_slack [expr {[info exists ::env(CRITICAL_FILL_SLACK)] ? $::env(CRITICAL_FILL_SLACK) : ""}]
set critical_fill_space 1.0
