kind = "block"
kit = "asap7"
cells = 120000                          # twice the estimate of 60,000 at 96 sections

[limits]
ir_drop_pct = 3                         # per rail

[routing]
top_layer = "M7"                        # signal layers M1 to M7

[power]
macro_mw.fakeram7_256x256 = 1.8         # assumed per instance
macro_mw.fakeregfile_128x64 = 0.8       # the 64x64's 0.4 mW scaled by its word count

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 0.941176                    # 1.0625 GHz
uncertainty_ns = [0.008, 0.02824]       # hold 8 ps, setup 3%

[[timing.clock]]
name = ["bf_clk"]
modes = ["func", "capture"]
period_ns = 2.034505                    # 491.52 MHz
uncertainty_ns = [0.008, 0.06104]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# EAST

[[timing.port]]
name = ["iq_tready", "bw_tready"]
modes = ["func", "capture"]
input_ns = [0.0, 1.323]                 # 65% of bf_clk
against = "mean"

# The beamformer drives its multipliers straight from these pins, so insertion delay,
# clock-to-out and wire share what is left of the period after the pin.
[[timing.port]]
name = ["iq_*", "bw_*"]
modes = ["func", "capture"]
output_ns = [0.0, 1.323]
against = "pin"

# WEST

[[timing.port]]
name = ["fh_*", "rsp_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.471]                 # 50% of core_clk
output_ns = [0.0, 0.424]                # 45% of core_clk

# SOUTH

[[timing.port]]
name = ["sym_strobe"]
modes = ["func", "capture"]
input_ns = [0.0, 0.916]                 # 45% of bf_clk

# OTHER PORTS

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

# DRIVERS AND LOADS

[[timing.port]]
name = ["iq_*", "bw_*"]
load_ff = 20                            # wire across the front end and multiplier inputs

[[timing.port]]
name = ["core_clk", "bf_clk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT

[[goal]]
figure = "bench_fh_beats_per_kcycle"    # input beats per 1,000 core_clk cycles in the sustained workload
min = 1000

[[goal]]
figure = "bench_fh_prbs_dropped"        # workload PRBs missing or wrong at the IQ output
max = 0

[[goal]]
figure = "bench_iq_prbs_per_kcycle"     # IQ transfers per 1,000 bf_clk cycles of a drain, ready held high
min = 1000
