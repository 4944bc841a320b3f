Whole sign-off of route-4, and the release run
==============================================

signoff-3 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` in a clean checkout of commit ebafab6 with an
empty build folder: the flow from synthesis to GDS, the sign-off command, the project's checks, the failing cases
and the views. release-1 is ``signoff run signoff/prbx.toml --release -j 10`` on the same build after
runs/signoff.csv was committed (0fb2341).

Verdicts::

    signoff-3  SIGNOFF PASS prbx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
               N/A   record       16 figures were written to runs/signoff.csv, not compared
    release-1  PASS  record       18 of 18 items passed
               SIGNOFF PASS prbx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Slack (signoff-3): setup at SS +53.4 ps in func and capture (rsp_tready to u_response.waiting[5][16]), +3,222.7 ps
in shift; hold at FF +6.2 ps in every mode. Port skew: core_clk 45.3 ps at FF (u_core_occ.pulse_enable[1]) against
47.1 ps. IR drop 2.07% (14.5 mV) at 76.9 mW. DRC 0 beyond the stock markers, LVS clean.

Project clock report on the signoff-3 parasitics (clock-report-3), late arrival at SS with the 5% derate::

    func     u_core_occ    16368      322.8    64.6  u_section_table.u_payload.u_macro/rclk u_regs.response[56]$_DFFE_PP_/CLK
    capture  u_core_occ    16368      322.8    64.6
    shift    u_core_occ    16368      308.5    64.7
    func     u_bf_occ       1423      222.2    25.4
    shift    u_bf_occ       1423      260.3    11.9
    SS     control  core_clk       5    420.7     93.8    514.5  u_core_occ.capture_seen$_DFF_P_/SE
    SS     control  bf_clk         5    261.5    151.3    412.8  u_bf_occ.u_capture_sync.stage2$_DFF_P_/SE
    FF     control  core_clk       5    188.0     44.6    232.6  u_core_occ.pulse_enable[1]$_DFF_P_/SE
    FF     control  bf_clk         5     92.0     97.7    189.8  u_bf_occ.u_capture_sync.stage1$_DFF_P_/SE

The flow's extraction read 318.6 ps at the same sink, 4.2 ps below the sign-off extraction.

Own checks, all passing: scan-shift, occ-unit, occ-pulses (synthesized and routed), occ-timed at SS and FF (16
captures of two pulses per controller), x-check, bounds, clock-report, vt-util (SLVT 5.4%, utilization 54.6%),
checks-fail (each case detected for its reason, the unannotated parasitics case included) and views-check (13
checks).

Not checked: the macros' timing rests on typical-only views, so every figure through them is an estimate.
