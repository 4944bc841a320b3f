Clock trees behind the clock gates
==================================

The first tree of the place-4 layout built one tree on each controller output
and treated the 899 clock gates from synthesis as sinks. Nothing was built
behind a gate, so each gate drove its flops (9,961 of the 16,368 core_clk
sinks) unbuffered. The builder reported it::

    [WARNING CTS-0927] _020151_ reaches a clock gate or divider 216.1 ps before its last register.
    [INFO CTS-0901]  Latency 268.9 - 336.8 ps, skew 67.9 ps, largest slew at a register 419.9 ps

At the slow corner, with placement parasitics and clock wires priced on M5,
core_clk missed both targets in every mode, 396.8 ps of insertion in capture
and 108.6 ps of skew against 350 and 80.

Cause and fix
-------------

We tried the tree settings on copies of the same placed database. Each
variant ran the whole clock tree stage, timing repair included.

==  ==========================================================  ==========  ==========  ===========
    Variant                                                     Skew func   Max func    Max capture
==  ==========================================================  ==========  ==========  ===========
0   trees on the controller outputs, macro lead 40 ps            108.6       360.1       396.8
A   gated nets listed with the outputs in one call              375 (1)     n/a         n/a
C   trees from the clock sources                                 92.2        364.5       408.6
G   as 0 with a skew limit of 60 ps                              81.8        333.2       370.0
F   gated trees first, then the output trees                     82.9        321.0       354.0
I   as F with a macro lead of 30 ps                              55.7        321.0       354.0
==  ==========================================================  ==========  ==========  ===========

(1) the builder's own figure over all registers; in one call every listed net
gets a tree of its own and none is balanced against another.

Figures are core_clk at the slow corner in ps. Variant F builds the gated
trees in a first call. The second call then sees the delay behind every gate
and balances it, so the root tree's own skew falls to 26 ps. The earliest sinks
were then the macros, up to 64 ps ahead of the flops' median arrival. With a
target lead of 30 ps instead of 40 ps each macro's buffer hangs on a later tap,
and skew falls to 56 ps. The macros' 50 ps
of hold is made up by hold repair, which inserted 4,699 buffers in I against
4,628 in F.

flow/cts.tcl now builds the gated trees first and uses a macro lead of 30 ps.

After routing (route-1) the same tree reads, at the slow corner with
extracted parasitics:

=======  ==========  ==========  ==========  ==========
Mode     core max    core skew   bf max      bf skew
=======  ==========  ==========  ==========  ==========
func     318.0       70.8        203.8       28.0
capture  340.9       57.4        226.5       22.8
shift    343.9       57.4        309.6       14.8
=======  ==========  ==========  ==========  ==========

Not checked
-----------

- The variants were judged on placement parasitics at the slow corner only.
- Useful skew and a lower tree latency were not tried. Capture and shift keep
  less than 10 ps of margin on the 350 ps insertion target.
