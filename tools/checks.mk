# SIMULATION
# Gate-level runs take the kit's cell models with their timing blocks off, so
# every cell switches without delay.
GATE_SIMULATE = poppy sim -nospecify --top {top} -f {files}
RTL_SIMULATE = poppy sim --seed 1 --top {top} -f {files}
