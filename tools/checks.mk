# SIMULATION
# Gate-level runs take the kit's cell models with their timing blocks off, so
# every cell switches without delay.
GATE_SIMULATE = poppy sim -nospecify --top {top} -f {files}
# With routed delays the cells keep their timing blocks, at 1 ps precision
# instead of the kit models' 10 ps, and take the later of each SDF pair.
GATE_TIMED_SIMULATE = poppy sim --timescale-override 1ns/1ps -sdf_mtm max --top {top} -f {files}
RTL_SIMULATE = poppy sim --seed 1 --top {top} -f {files}
