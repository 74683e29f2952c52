# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# test_mode selects scan test, which bypasses the reset synchronizer and holds the TAP in reset
set_case_analysis $test_mode_value [get_ports test_mode]
# scan_en turns every clk flip-flop into a shift register stage and opens the clock gates
set_case_analysis $scan_en_value [get_ports scan_en]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]

# clock domain crossings
# clk and tck are asynchronous, and every bit that crosses goes through a tmu_sync or is held
# stable until its synchronized control is seen, so the wire is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# the same bound for the crossings from the TAP into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks, the synchronizers take the metastability
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# the same for the crossings from the TAP into the core
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# asynchronous resets
# rst_n and trst_n assert at once and are released through synchronizers, so they carry no
# port budget and their wires are bounded to one core period instead. In test mode both
# bypass their synchronizers, and the same bound then covers the whole reset tree.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n trst_n}]
# the two stages of each synchronizer take the release, so removal is not checked at them.
# Behind a bypass in test mode it is checked, for a release at or after the clock edge at the pin.
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_reset_sync.*_stage*]
# the core takes trst_n as data into the first stage of u_mbist.u_tap_reset, where hold has no
# meaning either; both stages of that synchronizer are cleared by the core reset, whose removal
# is checked
set_false_path -hold -from [get_ports trst_n] -to [get_cells {u_tap.u_tap_reset.*_stage* u_mbist.u_tap_reset.first_stage*}]

# a memory test request left pending over a core reset at its minimum length
# The TAP samples the core reset through two tck stages and withdraws the request at the third
# edge, at most 150 ns plus the first wire below after rst_n falls. The core samples the request
# again no earlier than two core periods after rst_n rises, so both wires together must stay well
# under 12.5 ns, or a withdrawn test would start after the reset. Each gets 3.0 ns.
set_max_delay 3.0 -ignore_clock_latency -from [get_cells u_reset_sync.second_stage*] -to [get_cells u_tap.u_core_reset.first_stage*]
set_max_delay 3.0 -ignore_clock_latency -from [get_cells u_tap.request*] -to [get_cells u_mbist.u_request_sync.first_stage*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set tck_arrival [at_mean_arrival tck]

# resets, whose paths the bounds above hold
# their delay counts from the clock edge at the pin and not from a register's clock arrival,
# so that each bound covers the reset tree alone
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock tck 0.0 [get_ports trst_n]

# test access port
set_input_delay {*}$tck_arrival -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$tck_arrival -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tck_arrival -max 15.0 [get_ports tdo]
set_output_delay {*}$tck_arrival -min 0.0 [get_ports tdo]

# scan and test controls
set_input_delay {*}$clk_arrival -max [expr {0.40 * $clk_period}] [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$clk_arrival -max [expr {0.40 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports scan_out*]
