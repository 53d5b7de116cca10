# Sample frame ports, north edge, on clk_core: 2.8 ns from the mean clock arrival (the specification, section 13)

set smp_budget [at_mean_arrival clk_core]
set smp_inputs [get_ports -filter "direction == input" smp_*]
set smp_outputs [get_ports -filter "direction == output" smp_*]

set_input_delay {*}$smp_budget -max 2.8 $smp_inputs
set_input_delay {*}$smp_budget -min 0.0 $smp_inputs
set_output_delay {*}$smp_budget -max 2.8 $smp_outputs
set_output_delay {*}$smp_budget -min 0.0 $smp_outputs
