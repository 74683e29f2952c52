# the 160 MHz grade
set sdc_dir constraints/grade_160
set flow_sdc $sdc_dir/func.sdc
set shift_sdc $sdc_dir/shift.sdc

# placement
set capture_placement at_pins

# clock tree
# the macros' clock to B_DOUT takes 5.3 ns of the 6.25 ns period at the slow corner, and the
# variation of the leaf trees between launch and capture took the rest
set macro_clock_lead 0.25

# fill
# the fill stage of ECO 2 runs on the grade's own routed database
set fill_start_stage finish
