# SIMULATION
# Gate-level runs take the kit's cell models with their timing blocks off, so
# every cell switches without delay.
GATE_SIMULATE = poppy sim -nospecify --top {top} -f {files}
# With routed delays the cells keep their timing blocks and take the later
# of each SDF pair. SDF values keep their own precision, finer than the kit
# models' 10 ps, so no timescale is overridden (that would also slow the
# testbench's clocks).
GATE_TIMED_SIMULATE = poppy sim -sdf_mtm max --top {top} -f {files}
RTL_SIMULATE = poppy sim --seed 1 --top {top} -f {files}
# The same with the seed of the testbench's random choices left open.
RTL_SIMULATE_SEEDED = poppy sim --seed {seed} --top {top} -f {files}
# The same with a list of simulation-only macros of the RTL defined.
rtl_simulate_defining = $(RTL_SIMULATE) $(addprefix -D ,$(1))
