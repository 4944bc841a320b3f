Scan, crossings and constant outputs in the sign-off configuration
===================================================================

Partial sign-off runs (``--only crossings,structure`` into build/so-cross and ``--only equiv,rtl`` into
build/so-equiv) on the route-1 layout and its synthesized netlist, after the configuration gained its
``[[inserted]]``, ``[[crossing]]`` and ``[[allow]]`` entries at commit 11aea25.

Cause and fix
-------------

signoff-1 failed equiv and rtl on the scan logic, because nothing declared it. The chains are swapped in
and stitched by the layout flow, so the synthesized netlist and the RTL have none and their scan_out is 0. An
``[[inserted]]`` entry now holds scan_en at 0 and names scan_in and scan_out, so both checks compare functional
mode.

The crossings check found 19,832 crossings with no entry, and stopped in shift mode with "no clock of the SDC
reaches a register". The check holds scan_en at 0 in every mode, while the shift SDC left scan_en live and
defined scan_clk alone, so with scan_en at 0 the controllers selected the unclocked pulse path. The shift SDC now
holds scan_en at 1 by case analysis, which is what the tester does through a shift, and the mode is taken as a
pure shift. scan_en's fall ahead of the first capture pulse is left to the clock report. Each real structure has
an entry: the two reset synchronizers, the Gray pointers of both FIFOs, the strobe's toggle, the crossing reset's
request and acknowledge, and the FIFO words qualified by the synchronized pointers. No entry needed its own test
mode, since no reset is bypassed in capture.

Holding scan_en at 1 at the port made every clock gate's test enable a constant 1, and the timer passes no clock
edge through such a gate, so the registers behind the 899 gates were untimed in shift. At commit d5cbb60 the
shift SDC holds the selects of the controllers' test and control muxes at their pins instead and leaves scan_en
live. crossings passes with that form too (379 s, shift again taken as a pure shift), and all 17,791 register
clock pins of route-1 take scan_clk in shift.

The 10 constant outputs (bw_tlast, rsp_tlast and the eight bits of rsp_tkeep) are listed with the reason that
the interface note gives for them.

Results
-------

::

    FAIL  crossings    10 of 12 items passed, 256 s
            fail pending/unlisted/func: nothing fails under the pending row ...
            note: mode shift only shifts scan chains, and was not searched
    FAIL  equiv        6 of 8 items passed, 163 s
            fail pending/outputs: nothing fails under the pending row prbx:equiv:outputs: remove the row
            note: compared only with scan_en = 0
    FAIL  rtl          6 of 8 items passed, 235 s

The only failures left were the pending rows themselves, which were then removed.

==========  ====================================================  ======================================
Check       signoff-1                                             config-1
==========  ====================================================  ======================================
equiv       16 outputs and 17,781 next states differ              pass (scan_en = 0)
rtl         16 outputs and 17,629 next states differ              pass (scan_en = 0)
crossings   19,832 unlisted in func and capture, shift stopped    pass; shift not searched (pure shift)
structure   10 constant outputs not listed                        pass
==========  ====================================================  ======================================

Not checked here
----------------

The checks ran on route-1. They run again in the next whole sign-off run on the final layout. The crossings
check judges structure only: Gray coding, pulse widths and data stability rest on the bench runs and the crossing
unit test.
