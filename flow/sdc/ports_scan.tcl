# Scan ports on clk_scan: 10 ns from the mean clock arrival, in shift and capture

set scan_budget [at_mean_arrival clk_scan]
set scan_inputs [get_ports {tst_si[*] tst_scan_en}]
set scan_outputs [get_ports {tst_so[*]}]

set_input_delay {*}$scan_budget -max 10.0 $scan_inputs
set_input_delay {*}$scan_budget -min 0.0 $scan_inputs
set_output_delay {*}$scan_budget -max 10.0 $scan_outputs
set_output_delay {*}$scan_budget -min 0.0 $scan_outputs
