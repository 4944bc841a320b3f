crossing-unit-1: the crossing reset's unit test at the block's FIFO sizes and the interface's power-up
=======================================================================================================

Review row R4 named a unit test of the crossing reset and FIFOs among its coverage. No target ran it, it built its
FIFOs 8 and 4 deep against the block's 16 and 8, and its short power-up held each reset for 4 cycles of its clock,
against the interface's power-up rule (core_rst_n at least 16 core_clk cycles with both resets asserted together).
In four-state simulation that mode failed with thousands of unknown values. Its ``+seed`` argument seeded only one
initial block, so runs with different seeds were the same run; the simulator's own seed is the one that varies.

Changes (commit 6af0766): the test takes the widths and depths of u_iq_fifo and u_bw_fifo from rtl/prbx.sv
(``scripts/crossing_sizes.py`` writes them into a package and fails if it finds no such instance), checks that each
FIFO fills to exactly its depth, and powers up with the interface's minimum. ``scripts/check_crossing_unit.py`` runs
the tests random, core, bf and both at eight simulator seeds and fails on a missing verdict or result line, a
result for another mode, a depth that differs from the RTL's, or no items through.

``make crossing-unit`` (in ``make checks`` and CI) and ``make crossing-unit-unknown``, on 4 CPUs:

=====================================================  ============  =====================================
Power-up and start                                     Seeds         Result
=====================================================  ============  =====================================
interface's minimum, random two-state start            4 tests x 8   32 of 32 pass
40 bf_clk cycles, unknown start (four-state)           4 tests x 8   32 of 32 pass
interface's minimum, unknown start (four-state)        4 tests x 8   0 of 32 pass
=====================================================  ============  =====================================

``crossing-unit`` passes (64 runs, about 6 s on 4 CPUs). ``crossing-unit-unknown`` fails every run, for example::

    FAIL both.short.unknown.8: status 1, 101697 errors, first: 350402 ps ERROR unknown value on the core side after reset

The reset history forces ``hold`` to 1 about 15 cycles into the reset, while the acknowledge and the bf side's
view of the request are still unknown, because the bf side has not yet seen the known hold. When core_rst falls,
``release_hold`` turns unknown and ``hold`` returns to unknown for good. From any two-state start the handshake
leaves reset correctly. With bf_rst_n at 4 cycles, core_rst_n at 16 and 20 core_clk cycles failed and 24 and 28
passed; with core_rst_n at 16, bf_rst_n at 6 and 8 bf_clk cycles failed and 10 passed (four seeds each). The
block's bench holds both resets for at least 8 bf_clk cycles at power-up, so its runs and the unknown-state check
do not see this. It stays open (README, Open): a four-state simulation of the block at the interface's minimum
power-up lengths shows the crossing unknown.

Failing input: ``make checks-fail`` runs the test on a copy of rtl/prbx_crossing_reset.sv whose core pointer clear
no longer waits for the acknowledge, and it is detected::

    crossing_unit: detected
    FAIL core.short.random.1: status 1, 621 errors, first: 909478 ps ERROR write pointer cleared while the bf side is out of the crossing reset

Not run: the test at the top's datapath, which it replaces with a writer and a reader; the bench's reset runs
cover that.
