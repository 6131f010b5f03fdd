# Board and margins, shared by every mode

# Board drivers and loads
# Board edges take 0.12 to 1 ns at the pads. The fast edge sets the hold delay at the inputs and the slow
# one their setup.
set_input_transition -min 0.12 [all_inputs]
set_input_transition -max 1.0 [all_inputs]
# Each output drives the board's 10 pF and its own bond pad, about 0.12 pF of metal that no extraction counts,
# since the pad's net has no routed wire.
set_load 10.12 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
