Whole sign-off of route-5 (release 1.1), and the release run
============================================================

signoff-4 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14 CPUS=0-14`` in a clean clone of commit
b853e52 with an empty build folder: the flow to GDS (route-5), the sign-off command, the project's checks, the
failing cases and the views. release-2 is ``signoff run signoff/prbx.toml --release -j 10`` on the same build after
runs/signoff.csv was committed and the pending list emptied (0b122f4).

Verdicts::

    signoff-4  FAIL  goals   6 of 8 items passed
                     fail pending/power_mw: nothing fails under the pending row prbx:goals:power_mw: remove the row
                     fail pending/register_and_clock_power_mw: nothing fails under the pending row ...
               SIGNOFF FAIL prbx (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna,
               rebuilt, levels, faults, record
    release-2  PASS  goals   6 of 6 items passed
               PASS  record  19 of 19 items passed
               SIGNOFF PASS prbx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Power (typical corner, func workload of 13,648 ns; estimates through the macros). The groups come from the
instance table (``scripts/power_breakdown.py``)::

    power_mw 44.964   sequential 9.269   clock 9.656   combinational 4.810   macro 21.230   leakage 1.390
    register_and_clock_power_mw 18.924
    group                  cells       mW
    macros                    10     4.63   (plus the assumed 16.6)
    registers, free         5618     6.92
    registers, gated       12163     2.34
    clock tree              1760     9.66
    hold buffers            3445     0.35
    logic                  37181     4.46
    clock tree: 662 buffers and controller cells, 1098 clock gates; clock nets 18.44 pF (wire 5.54, pins 12.91)
    macro clock pins, rising edges per core_clk edge: layer buffers 0.134, weight table 0.014,
    regfile rclk 0.030, wclk 0.037

Timing (signoff-4): setup at SS +49.1 ps in func and capture, +3,139.3 ps in shift; hold at FF +8.6 ps; port skew
30.9 ps against 47.1 ps; clock slew 54.6 ps at typical against 60; IR drop 0.61% (4.2 mV); utilization 54.5%,
SLVT 4.3% of cells.

Project clock report on the signoff-4 parasitics, late arrival at SS with the 5% derate::

    func     u_core_occ    16368      344.3    68.7  u_section_table.u_payload.u_macro/rclk u_regs.response[61]$_DFFE_PP_/CLK
    shift    u_core_occ    16368      330.3    68.8
    func     u_bf_occ       1423      228.2    22.0
    shift    u_bf_occ       1423      289.1    13.6
    shift    both          17791      330.3    68.8
    SS     control  core_clk       5    364.6    156.1    520.7  u_core_occ.capture_seen$_DFF_P_/SE
    SS     control  bf_clk         5    311.4    194.9    506.3  u_bf_occ.pulse_enable[1]$_DFF_P_/SE
    FF     control  core_clk       5    184.1     77.5    261.6  u_core_occ.capture_seen$_DFF_P_/SE
    FF     control  bf_clk         5    127.4    109.1    236.5  u_bf_occ.pulse_enable[1]$_DFF_P_/SE

Own checks: scan-shift, occ-unit, macro-gates, section-forward, occ-pulses (synthesized and routed), x-check,
bounds, idle-read-x, clock-report and vt-util pass, checks-fail detects every case and views-check passes its 13
checks. occ-timed passes at FF (16 captures of two pulses per controller) and fails at SS::

    OCC ERROR u_bf_occ capture 12: 4 pulses, the first two 2034.506 ps apart
    OCC CAPTURE 12 u_bf_occ 4 u_core_occ 2 (scan_en falls 470.588 ps after a rising edge of core_clk)

Just before capture 12 the simulation reported $width violations at u_bf_occ's control flops (pulse_enable[1],
capture_seen, pulse_enable[0], u_capture_sync.stage2), so a runt on the bf control clock reached them and left
them unknown. The control clock of 1.1 passes seven BUFx2 SLVT delay buffers (release 1.0: RVT buffers); that
they pass a runt that the RVT chain absorbed is our reading, not a confirmed cause. It is open.

Routed instances: synthesis 50,233, clock trees and delay chains 647, hold buffers 3,439, port buffers 177,
repair 5,681; 60,177 in all (``scripts/instance_breakdown.py``). Hold buffers by endpoint (``make hold-buffers``)
against release 1.0: ahead of logic that feeds several kinds of endpoint 2,204 against 220 (counted on power-15,
whose tree stage differs only in scan_clk's delay), macro inputs 374 against 915. The cause of the rise was not
isolated.

Not checked: the macros' timing and power rest on typical-only views, so every figure through them is an estimate.
