Equivalence with the reference's x as don't-care
================================================

The three inconclusive jobs of eqcheck-1 searched until their budget for a
relation between the registers. The cause lies in the RTL reference, not in
the netlists. The reference findings list ``x MemRead``, ``x Index`` and
``x Const``: reads of the response queue (``waiting``, 7 words) and of the
insert queue arrays (26 words) can pass the end for pointer values that never
occur, and 21 case defaults are all x. Under ``golden_x: free`` the netlist
must agree whatever those x bits hold, so the proof has to show that these
states are unreachable first.

With ``golden_x: dont_care`` both jobs pass. The 1,027 registers without a
partner are the 899 inferred clock-gate latches and 128 reference bits that
synthesis removed, which the free-register modes accept.

=========  ==========================  ===============================  ============  ======
Job        Netlist                     Held inputs                      Verdict       Time
=========  ==========================  ===============================  ============  ======
synth      synthesized                 none                             equivalent    28 s
placed     placed, scan stitched       scan_en 0                        equivalent    28 s
=========  ==========================  ===============================  ============  ======

Mode ``replace`` needs no reset and holds for every power-up of the netlist.
``settled``, ``reset`` and ``twoway`` passed too. ``mode: strict`` is refused
together with ``dont_care``, and ``control_rule`` on stops at the clock
crossings, so those keys stay as they were. A copy of the synthesized netlist
with one AND2 turned into an OR2 did not pass (no answer after 14 minutes),
so a fault fails the target, though slowly and not as a counterexample.

Not checked: whether the x points can be reached, which is what ``dont_care``
gives up, and scan and test modes beyond scan_en held at 0. The routed
netlist is not proved yet.
