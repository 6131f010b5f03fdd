# The simulator and the layout tool behind the project's own checks (scan-sim, reset-sim, clock-check)

SIMULATOR := poppy

# Four states from an unknown start. A netlist runs on the kit's cell models with their timing left out,
# since the tree's delays are zero there and the checks are functional.
SIMULATE_RTL := $(SIMULATOR) sim --threads 2 --seed 1 -DFUNCTIONAL
SIMULATE_NETLIST := $(SIMULATOR) sim --threads 2 --seed 1 -DFUNCTIONAL -nospecify

# The testbench's top module, as the simulator takes it
simulation_top = --top $(1)

# OpenROAD scripts on the flow's databases, which only the layout tool reads
RUN_LAYOUT_SCRIPT := $(LAYOUT) -exit
