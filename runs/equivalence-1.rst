Equivalence of the netlists with the RTL
========================================

Three jobs were run on the netlists of place-3, each with the clock gates
taken as enables and the synthesis hints. None reached a verdict.

=========  =======================  ==================================  ===========
Job        Netlist                  Held inputs                         Verdict
=========  =======================  ==================================  ===========
1          placed, scan stitched    scan_en 0                           inconclusive
2          synthesized              none                                inconclusive
3          placed, scan stitched    scan_en 0, test_mode 0, resets      inconclusive
=========  =======================  ==================================  ===========

Every job ends with the same diagnosis: 1,027 registers find no partner, 256
of them among the clock gates that synthesis inferred, and no relation
between the registers is found before the budget runs out.

Job 2 fails as jobs 1 and 3 do, so the cause lies between the RTL and the
synthesized netlist, not in the layout. About a quarter of the inferred clock
gates, and 1,027 registers in all, find no partner. In job 1 the payload
regfile's clock pins also differed in test mode, where the OCC's own clock
gate is in the clock path; holding test_mode low in job 3 removed them. Job 3
ended on its budget. The cause was found in equivalence-4.
