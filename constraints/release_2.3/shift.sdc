source [file join [file dirname [info script]] period.sdc]
set clk_period 40.0
set test_mode_value 1
set scan_en_value 1

source [file join [file dirname [info script]] crumhorn_tmu.sdc]

# functional ports during shift
set shift_budget [expr {0.40 * $clk_period}]
set functional_inputs [get_ports {vec_valid* vec_data* match_valid match_domains*}]
set functional_outputs [get_ports {vec_ready* edge_* status_* match_restart match_timestamp*}]
set_input_delay {*}$clk_arrival -max $shift_budget $functional_inputs
set_input_delay {*}$clk_arrival -min 0.0 $functional_inputs
set_output_delay {*}$clk_arrival -max $shift_budget $functional_outputs
set_output_delay {*}$clk_arrival -min 0.0 $functional_outputs
