prbx96-bench-1: the derivative's cases, coverage and mutants
============================================================

prbx96's bench, coverage and mutants from its root, on the 96-section cases of commit 70051e0
(``cd prbx96 && signoff run signoff/prbx96.toml --only design,bench,coverage,mutants -j 6``), and release 1.2's
bench from the main root on its unchanged cases.

=================================  ==========================  ==========================
Figure                             prbx96                      release 1.2 (same commit)
=================================  ==========================  ==========================
design / bench items               14 of 14 / 16 of 16         14 of 14 / 16 of 16
workload beats, dropped, IQ        1,000 / 0 / 1,000           1,000 / 0 / 1,000
coverage, lines / branches         100% (932) / 99.75% (397)   as signoff-12
mutants, all / control             29 of 30 / 20 of 20         27 of 30 / 19 of 20 (signoff-12)
=================================  ==========================  ==========================

The first mutant run gave 26 of 30 and 20 of 20. Three survivors got cases: the reset of the expander's
drain_open (a drain right after a mid-drain reset that opens on layer 1 after a zero-filled transfer, in
reset_core), previous_entry[2]'s reset value taken as 95, which is a real entry at 96 (the line-rate fill with each
layer last, in table), and insert-queue slot 29's end PRB bit 7 (sections below, past and on every record through
all 50 slots, in errors). The one left is the reader's ``!next_valid`` stuck at 1 in the previous_entry update
(rtl/prbx_reader.sv, line 270), which also survives in release 1.2 and which we believe changes no output: when
next_valid is set the returning read is a re-read whose presence bits are already clear. It is not proved here.
The missed branch is the else of the parser's beat_index saturation.

Each new case was run against a copy of the RTL with a fault in it (the main RTL untouched):

==============================================================  ===========================================
Fault                                                           Failing runs
==============================================================  ===========================================
table limited to 95 entries                                     workload, config, errors, review, table
built without PRBX_CLEAR_ON_READ                                config, errors, review, table, reset_bf
a clear wins over an increment in the same cycle                config
a read clears although its response is dropped                  config
payload read address cut to 6 bits (64 to 95 alias 0 to 31)     workload, errors, review, table
insert queue cut to 42 slots                                    workload, config, review, table
==============================================================  ===========================================

The cases place counter races from the RTL's pipeline depths (testbench notes, Derivative prbx96), so a change of
those depths needs the generator's constants changed too. The runs take about 28 s of CPU together.
