# the 160 MHz grade
set sdc_dir constraints/grade_160
set flow_sdc $sdc_dir/func.sdc
set shift_sdc $sdc_dir/shift.sdc

# placement
set capture_placement at_pins

# clock tree
# the macros' clock to B_DOUT takes 5.3 ns of the 6.25 ns period at the slow corner, and the
# variation of the leaf trees between launch and capture took the rest
set macro_clock_lead 0.35

# timing repair
# the sign-off found the accumulator's gate enables 0.09 ns below the flow's figure at 0.10 ns
set setup_margin 0.3

# last violations
# ECO 1's hold repair, routing and finish stages run on the grade's routed database against its
# sign-off parasitics, and ECO 2's fill stage on their result
set hold_eco_start_stage finish
set fill_start_stage eco1/finish

# the fill's bound found the clock trunks gaining most, up to 70 fF each, from the fill above and
# below them, so the grade keeps its fill off their footprint on those layers
set trunk_fill_keepout 1
