name = "prbx-eco"
include = "signoff/prbx.limits.toml"
design = "$eco/src/design.json"

# PATCHED COPY
# make eco-sources builds it under ECO_DIR, which -D eco=DIR follows.
[vars]
eco = "build/eco"

[files]
synth = "$eco/synth/prbx.v"
def = "$eco/flow/9_final.def"
gds = "$eco/flow/9_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prbx_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prbx_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prbx_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the 16 chains after global placement, so the synthesized netlist and the RTL have no chains and scan_out is 0 there"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["bw_tlast", "rsp_tkeep", "rsp_tlast"]
reason = "every weight vector and every response is a single transfer, so tlast is always 1, and every response beat carries all 8 bytes, so rsp_tkeep is always 8'hFF (PRBX interface, Ports)"

# CROSSINGS
# Both domains' pulses in capture mode are counted out from free-running
# clocks that are not aligned, so every entry holds in capture as in func.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage1"]
reason = "core_rst_n is asynchronous to core_clk; it is synchronized to core_clk and the functional reset is taken from the synchronizer's output alone (PRBX interface, Resets)"

[[crossing]]
scheme = "reset"
from = ["bf_rst_n"]
to = ["u_bf_reset.u_sync.stage1"]
reason = "bf_rst_n is asynchronous to bf_clk; it is synchronized to bf_clk and the functional reset is taken from the synchronizer's output alone (PRBX interface, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_iq_fifo.write_gray", "u_iq_fifo.read_gray", "u_bw_fifo.write_gray", "u_bw_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, registered in the writing domain, change one bit per push or pop and are synchronized by two flops in the reading domain (PRBX plan, Crossing FIFOs)"

[[crossing]]
scheme = "synchroniser"
from = ["u_strobe_sync.toggle"]
reason = "the symbol strobe toggles a bf_clk flop once per strobe and core_clk detects each change after two synchronizer flops; strobes are at least a symbol apart, far longer than three core cycles (PRBX plan, Strobe crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_reset.hold", "u_crossing_reset.bf_request", "u_crossing_reset.acknowledge"]
reason = "four-phase request and acknowledge of the crossing reset; each level is held until the other side's answer has been synchronized back (PRBX plan, Crossing reset)"

[[crossing]]
scheme = "qualified"
from = ["u_iq_fifo.storage", "u_bw_fifo.storage"]
reason = "a FIFO word is written one push before the write pointer's Gray code moves, and the reading side takes it only while the synchronized write pointer shows it as valid, so the word is stable whenever it is read (PRBX plan, Crossing FIFOs)"

# FROZEN BASE
# Release 1.2's routed layout is the start. Only wires and vias may change:
# the ECO reconnects spares that the base placed, and no cell is added,
# moved, resized or removed. No routing layer is frozen, because every new
# connection to a spare's M1 pin takes a new VIA12 (signoff-9 counted 129).
[frozen]
start = "build/flow/9_final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]

# POWER
# The same bars as release 1.2.
[[goal]]
figure = "power_mw"
max = 53.8

[[goal]]
figure = "register_and_clock_power_mw"
value = "sequential_power_mw + clock_power_mw"
max = 19.3

# ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 1
