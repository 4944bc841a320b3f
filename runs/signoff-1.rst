First sign-off of the routed layout
==================================

``make signoff`` ran the sign-off command on the route-1 layout
(build/flow/9_final.def and .gds, synthesized netlist of the same run) and
then the project's own checks, with the clock report on the routed database
and the sign-off run's slow-corner parasitics. The run took 71 minutes, partly
beside a CI run on the same cores.

The verdict::

    SIGNOFF FAIL prbx (not signed off): 22 passed; failed: gatesim, equiv, rtl,
    structure, crossings, electrical, record; not applicable: frozen, antenna,
    rebuilt, levels, faults

The layout itself passes: placement, macros, grid, routing, DRC, LVS, slack
in every mode at SS, TT and FF, clocks, sdc, constrained, exceptions, power
and IR drop::

    PASS  lvs          7 of 7 items passed, 980 s
    PASS  slack        54 of 54 items passed, 2550 s
    PASS  ir           2 of 2 items passed, 2726 s
    PASS  drc          3 of 3 items passed, 3337 s

Results
-------

=======  =============  =============  ============  ============
Mode     Setup SS (ps)  Setup FF (ps)  Hold SS (ps)  Hold FF (ps)
=======  =============  =============  ============  ============
func     +62.9          +240.8         +30.4         +6.6
capture  +47.6          +233.6         +26.5         +3.1
shift    +3,588.4       +4,128.3       +30.4         +4.4
=======  =============  =============  ============  ============

======================================  ==================================
Figure                                  Value
======================================  ==================================
die                                     330.804 x 208.440 um, 68,953 um2
core                                    326.484 x 204.120 um, 66,642 um2
utilization (cells, taps, macros)       55.7%
cells, cell area                        65,709, 11,460.6 um2
SLVT share of cells                     3.2%
router violations, DRC markers          0, 0 (72,539 stock markers)
IR drop                                 14.5 mV, 2.07%
power at the workload                   77.4 mW (49.4 mW in the macros)
======================================  ==================================

The project's checks: scan shift, both controller pulse checks and the
unknown-output check pass, and the SLVT share and utilization pass on the
final DEF. The clock report fails on core_clk insertion:

=======  ==========  ===============  ===========
Mode     Domain      Insertion (ps)   Skew (ps)
=======  ==========  ===============  ===========
func     core        341.8            66.0
func     bf          221.9            27.2
capture  core        382.3            63.4
capture  bf          252.2            30.4
shift    core        384.9            63.3
shift    bf          346.8            16.6
=======  ==========  ===============  ===========

The flow's own report put core capture at 340.9 ps, but it takes the mean of
the early and late arrival, while the clock report takes the late one with
the 5% derate and the sign-off parasitics. Capture adds the pulse gate and
shift the scan delay to the functional tree, so core_clk needs about 35 ps
less tree in every mode.

What failed
-----------

- equiv and rtl: scan_out and the next state of every scan flop differ,
  because the configuration has no ``[[inserted]]`` entry that holds scan_en
  at 0 and names the scan ports.
- crossings: 19,832 crossings have no ``[[crossing]]`` entry. Shift mode stops
  with "no clock of the SDC reaches a register", because the check holds
  scan_en at 0 and shift defines only scan_clk. The scan shift simulation
  stands in for that mode.
- gatesim: the capture case fails on the final netlist only. It pulses
  scan_clk four times with scan_en high, which shifts the chains.
- structure: 10 constant outputs (bw_tlast, rsp_tkeep and more) are not
  listed with the interface's reason.
- electrical: 10 input ports, the clocks and resets among them, reach logic
  with no buffer, because the flow inserts no port buffers.
- record: runs/signoff.csv has no row yet.

Each stands in signoff/pending with its figure.

Not checked
-----------

- The scan and controller simulations read the placed netlist, not the
  routed one.
- Every figure through a macro rests on its typical-only view and is an
  estimate, power and IR drop included.
