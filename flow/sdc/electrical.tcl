# Drivers, loads, design rules and derates, shared by every mode

# Drivers and loads
# Every input, clocks included, is driven by sg13g2_buf_4; every output drives 20 fF (0.020 pF).
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Design rules
# Fan-out 8 is the kit's Liberty limit and binds clock nets too. The 1.0 ns transition limit is the
# SRAM Liberty's default; the SRAM pins' own 0.595 ns limit comes from their Liberty.
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# On-chip variation: 5% early and late, on cells and nets (the specification, section 13)
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
