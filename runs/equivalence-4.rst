Equivalence with the reference's x as don't-care
================================================

The three inconclusive jobs of equivalence-1 searched until their budget for a
relation between the registers. The cause lies in the RTL reference, not in
the netlists. The reference holds unknown values: reads of the response queue (``waiting``, 7 words) and of the
insert queue arrays (26 words) can pass the end for pointer values that never
occur, and 21 case defaults are all unknown. While the job takes such values
as free inputs, the netlist
must agree whatever those unknown bits hold, so the proof has to show that these
states are unreachable first.

With the reference's unknown values taken as don't-care both jobs pass. The 1,027 registers without a
partner are the 899 inferred clock-gate latches and 128 reference bits that
synthesis removed, which the free-register modes accept.

=========  ==========================  ===============================  ============  ======
Job        Netlist                     Held inputs                      Verdict       Time
=========  ==========================  ===============================  ============  ======
synth      synthesized                 none                             equivalent    28 s
placed     placed, scan stitched       scan_en 0                        equivalent    28 s
=========  ==========================  ===============================  ============  ======

The job compares from any power-up of the netlist and needs no reset. Jobs
that start from a reset passed too. A comparison that pairs every register
one to one is refused together with the don't-care setting, and a check of
glitches on clocks and resets stops at the clock crossings, so those settings
stay as they were. The job settings are in tools/synth.tcl. A copy of the synthesized netlist
with one AND2 turned into an OR2 did not pass (no answer after 14 minutes),
so a fault fails the target, though slowly and not as a counterexample.

Not checked: whether the unknown values can be reached, which is what the
don't-care setting gives up, and scan and test modes beyond scan_en held at 0. The routed
netlist is not proved yet.
