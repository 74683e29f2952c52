# vector streams
set_input_delay {*}$clk_arrival -max 2.9 [get_ports {vec_valid* vec_data*}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {vec_valid* vec_data*}]
set_output_delay {*}$clk_arrival -max 2.9 [get_ports vec_ready*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports vec_ready*]

# edge lanes
set_output_delay {*}$clk_arrival -max 3.2 [get_ports edge_*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports edge_*]

# status
set_output_delay {*}$clk_arrival -max 3.6 [get_ports status_*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports status_*]

# match interface
set match_budget [expr {0.65 * $clk_period}]
set_input_delay {*}$clk_arrival -max $match_budget [get_ports {match_valid match_domains*}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {match_valid match_domains*}]
set_output_delay {*}$clk_arrival -max $match_budget [get_ports {match_restart match_timestamp*}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {match_restart match_timestamp*}]
