# APB ports, west edge, on clk_apb: 11 ns from the mean clock arrival (the specification, section 13)

set apb_budget [at_mean_arrival clk_apb]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

set_input_delay {*}$apb_budget -max 11.0 $apb_inputs
set_input_delay {*}$apb_budget -min 0.0 $apb_inputs
set_output_delay {*}$apb_budget -max 11.0 $apb_outputs
set_output_delay {*}$apb_budget -min 0.0 $apb_outputs
