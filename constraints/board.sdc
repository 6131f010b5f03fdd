# Board and margins, shared by every mode

# Board drivers and loads
set_input_transition 1.0 [all_inputs]
# Each output drives the board's 10 pF and its own bond pad, about 0.12 pF of metal that no extraction counts,
# since the pad's net has no routed wire.
set_load 10.12 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
