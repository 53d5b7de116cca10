# Emulator link ports, south edge, on clk_link: 4.0 ns from the mean clock arrival (the specification, section 13)

set lnk_budget [at_mean_arrival clk_link]
set lnk_inputs [get_ports -filter "direction == input" lnk_*]
set lnk_outputs [get_ports -filter "direction == output" lnk_*]

set_input_delay {*}$lnk_budget -max 4.0 $lnk_inputs
set_input_delay {*}$lnk_budget -min 0.0 $lnk_inputs
set_output_delay {*}$lnk_budget -max 4.0 $lnk_outputs
set_output_delay {*}$lnk_budget -min 0.0 $lnk_outputs
