# The derivative prbx96 (PRBX plan, Derivative prbx96): the RTL built with PRBX96, 96 section-table
# entries on the 128-word payload regfile, in its own outline.
# Run from the derivative's sign-off root, prbx96/, whose links share the RTL, the locked bench, the
# constraints and these files with the main root and whose tests/cases holds the 96-section cases:
#   cd prbx96 && signoff run signoff/prbx96.toml
name = "prbx96"
include = "signoff/prbx96.limits.toml"
design = "designs/prbx96.json"

[vars]
flow = "build/flow"                     # prbx96/build is the main build folder's prbx96/

[files]
synth = "$flow/synth/prbx96.v"
def = "$flow/9_final.def"
gds = "$flow/9_final.gds"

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
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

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

# POWER
# The derivative's goal (PRBX plan, Derivative prbx96, Power) is derived from release 1.2's figures and
# the added entries.
[[goal]]
figure = "power_mw"
max = 49.7

[[goal]]
figure = "register_and_clock_power_mw"
value = "sequential_power_mw + clock_power_mw"
max = 21.9
