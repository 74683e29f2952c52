set eco_dir $build_dir/eco1
# the hold repair starts from the patched database, or for a grade from its routed one
set eco_hold_start [expr {[info exists hold_eco_start_stage] ? "$build_dir/$hold_eco_start_stage/7_final.odb" : "$eco_dir/patch/1_patch.odb"}]
set eco_prefix eco1_

# sign-off parasitics of the start, one file for each corner's scenes
set eco_parasitics $eco_dir/start_parasitics/parasitics
set eco_spef_files {
    slow slow_1p08V_125C
    fast fast_1p32V_m40C
    shift_slow slow_1p08V_125C
    shift_fast fast_1p32V_m40C
}

# hold repair
# the target is +0.050 ns at sign-off, and the rerouted data nets of the new delay cells are
# timed only by estimate here, so 0.03 ns is kept in hand for them
set eco_hold_margin 0.08

# the router may retry antenna repair this often on the rerouted nets
set eco_antenna_rounds 3
