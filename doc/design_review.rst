Design review
=============

The plan was put through nine reviews. The first four and the sixth worked from the requirements and the plan
only. The fifth, the seventh, the eighth and the ninth also read the change's own RTL and files, and the fifth,
seventh and ninth ran checks of their own, as their sections say. Each took concrete cases through the design and reported the faults that it could show. Each row gives the
failing case, its severity, the fix that is now in the specification (or marked open where it is not yet), and
the test or run that covers it. Bench runs are those of the top-level testbench (see the test plan in
tb/README.rst); timing runs are in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A drain takes 868 bf cycles. With the window "two symbols after the last drained one", a late PRB of
       symbol s lands behind the reader and is sent later as s+2, or an early PRB of s+2 is sent as s, and the
       single-port buffer sees a read and a write in one cycle.
     - high
     - The half of s is closed from the strobe of s until its drain ends. Late s and early s+2 are dropped and
       counted in UPLANE_WINDOW.
     - bench run review (late and early U-plane during a drain), errors (early and late positions)
   * - R2
     - One section per symbol with a new beam each time. The allocator reuses entry 5 after it retires, the
       next drain sees the same entry index and sends no vector.
     - high
     - Every drain starts each layer's previous-entry register at a code that no entry uses.
     - bench run review (an entry reused with another beam after a full table)
   * - R3
     - A one-bit strobe carries no slot or symbol. After reset the count starts at 0 while traffic is at slot 1,
       symbol 9, and every U-plane is dropped.
     - high
     - The SYMBOL register names the position of the next drain. Until it is written, U-plane is dropped and
       counted and strobes drain nothing.
     - bench runs errors and review (U-plane before alignment, an arbitrary position, the wrap)
   * - R4
     - A bf reset alone flushes a weight vector but not its opening IQ item, so every later section leaves with
       its successor's weights. A core reset alone clears a Gray pointer in several bits while the flush crosses
       separately, and the bf side pops stale items.
     - high
     - The crossing reset is a request and an acknowledge. Pointers clear only while both sides hold it, a
       transfer already offered finishes, and the reader abandons its drain. From the unknown start of a
       power-up, hold stays up 16 core_clk cycles after a long core reset and a bf reset's request 8 bf_clk
       cycles after it, so the handshake is known when both sides leave (PRBX plan, Resets).
     - bench runs reset_core, reset_bf_clear and reset_sweeps (each cycle of a transfer), and ``make
       crossing-unit`` in make signoff and CI: the crossing reset and both FIFOs at the top's widths and depths,
       with resets at the interface's minimum lengths, alone, together and random, stepped across a transfer,
       eight seeds, after a power-up at the interface's minimum from a random two-state start and from the
       unknown start of four-state simulation. ``make x-check`` powers the block up at that minimum from the
       unknown start (power-up-1). The bench runs test the datapath behind the FIFOs, which the unit test
       replaces with a writer and reader that hold off during the crossing reset.
   * - R5
     - After an odd number of strobes a bf reset alone clears the toggle and the core sees an edge, so the
       reader drains one symbol early from then on.
     - high
     - The toggle clears only with the crossing reset, and the core's edge detector follows the synchronized
       toggle during the crossing reset and for the synchronizer depth after it.
     - bench runs reset_bf and reset_core (odd and even strobe counts, no drain started)
   * - R6
     - From pin to the farthest core sink the slow-corner floor is about 338 ps with the planned cells, 355 ps
       with derate, against the 350 ps target in capture.
     - high
     - 300 ps budget for the functional core tree, the clock controller at the pin, SLVT clock controller cells
       and trunk on M6 and M7, the fastest clock mux.
     - clock insertion and skew script, per domain and mode, from the first clock tree on (not run yet)
   * - R7
     - A 64-section C-plane message arrives at two records a beat against one regfile write a cycle. 33 records
       are still queued when the following U-plane reads the payload, and a key made valid early pairs with the
       previous payload.
     - medium
     - An insert queue of SECTIONS/2 + 2 records. A key becomes valid with its payload write. Earlier U-plane
       misses and is counted.
     - bench run review (a full table of records at line rate followed at once by their U-plane)
   * - R8
     - A section for symbols 0 to 13 leaves the fill offset at 217 after symbol 0, so symbol 1 finds nothing
       left to deliver.
     - medium
     - The fill offset is stored with the symbol of its last write. Another symbol restarts at the section's
       start PRB, and the forward compares entry and symbol.
     - bench runs workload, review and table (multi-symbol records, back-to-back headers of one record)
   * - R9
     - numPrbc = 0 (all PRBs) is stored as a count of 0 and every U-plane header is refused.
     - medium
     - A count of 0 is stored as 217 minus the start PRB, in C-plane and U-plane alike.
     - bench runs review, table and workload (count 0 in C-plane and U-plane)
   * - R10
     - The reset synchronizers need an asynchronous clear that no ASAP7 scan flop has, and the clock
       controller's flops ran on the raw clock, so not every flop was on a chain.
     - medium
     - Synchronizers are built from scan flops that sample the raw reset. The controller's flops take scan_clk
       in shift through its own mux and sit on a chain, loaded with the idle state.
     - scan shift simulation through all 16 chains on the placed netlist (every flop on a chain), clock
       controller pulse check
   * - R11
     - In shift, scan_clk reaches every flop through both trees, and a 300 ps core tree against a 250 ps bf tree
       gives more than 80 ps of skew.
     - medium
     - scan_clk's branch to the bf clock controller carries delay that aligns the shift arrivals within 30 ps.
     - clock insertion and skew script in shift mode (not run yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Section A holds PRBs 0 to 9 of layer 0 and section B starts at PRB 10. With iq_tready low at PRB 8 and
       bw_tready high, B's vector leaves ahead of PRBs 8 and 9, which the beamformer then weights with B.
     - high
     - A vector of layer L is offered only after the previous IQ transfer of layer L has been accepted, and the
       opening transfer only after its vector. bw_tuser carries the layer, and a vector replaces that layer's
       weights.
     - bench run backpressure (iq_tready low with bw_tready high at openings, and the reverse)
   * - S2
     - A bf reset across two strobes loses them, while SYMBOL has already moved on, so the block drains one or
       two symbols late from then on and sends zeros.
     - high
     - Every crossing reset invalidates SYMBOL and empties the table and buffers. Drains resume after SYMBOL is
       written again.
     - bench run reset_bf (strobes lost in a long bf reset, strobes refused until SYMBOL is written)
   * - S3
     - A C-plane record that arrives after its last symbol has drained stays for a frame, and a record of the
       next frame with the same key then matches too. Two hits OR-encoded give a third entry.
     - medium
     - Records whose last symbol has drained, that lie 28 or more positions ahead, or that arrive while SYMBOL is
       invalid are dropped and counted. The lowest matching entry wins.
     - bench runs errors (late records hold no entry) and review (duplicate keys)
   * - S4
     - The raw reset, ANDed after the synchronizer, is a data input to thousands of synchronously reset flops.
       Its edge inside a setup window leaves the FIFO's push half applied.
     - high
     - The functional reset comes from the synchronizer output alone, for assertion as well as release. The
       minimum reset length includes the synchronizer.
     - bench runs reset_sweep_core and reset_sweep_bf (reset edges in every eighth of a cycle during a drain);
       the sign-off crossings check on the final netlist is not run yet
   * - S5
     - When scan_en falls, the clock controller's control flops move from scan_clk to the functional clock while
       their scan enables may still be high, so they shift at core speed and the pulse count goes wrong.
     - medium
     - The control flops' clock select falls only after a delay line, which must outlast scan_en's path to their
       scan enables, and the idle state lets a runt after the switch change only the first synchronizer stage.
     - bench run capture, unit test of the clock controller (scan_en falling at every ps of both source periods,
       with and without the routed cell delays), the clock report's scan_en check at SS and FF, clock controller
       pulse checks on the routed netlist with and without routed delays. The scan_en check and the pulse check
       with routed delays fail on route-1: scan_en reaches the core synchronizer's scan enables after the switch
       (slack -215.3 ps at SS, -96.2 ps at FF), and the core controller gives three pulses at 10 of 16 phases
       of scan_en's fall at SS and 9 of 16 at FF
   * - S6
     - A core reset that ends inside a long U-plane packet makes a parser that expects a header decode payload,
       which can match the configuration eAxC ID.
     - medium
     - After a core reset the parser discards everything up to and including the first tlast, so a sender starts
       with a short dummy packet.
     - bench run reset_core (release inside a packet and at a packet's first beat)

Third review: one controller form for every mode
------------------------------------------------

The clock controller was changed so that the functional clock passes the pulse gate in every mode, with the gate
held open outside test mode, and one output mux selects scan_clk in shift (select = test_mode and scan_en). The
review worked from the requirements and the changed plan only.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The plan still showed route-1, where scan_en reached the control flops' scan enables after their mux
       switched to the source clock. A runt then shifts them at speed, and since the chains invert, a flop whose
       neighbour holds the idle 0 loads a 1. The pulse enable can then be set by the runt and a third pulse
       follows.
     - high
     - Since route-3 the five control flops of each controller take scan_en from a buffer of their own at the
       scan_en port buffer, kept from repair. The idle-state argument alone is not enough, so the plan now makes
       the order of scan_en's fall and the switch a hard condition, timed on every layout.
     - clock report's scan_en check at SS and FF (fails on a negative slack), occ-timed at SS and FF with routed
       delays (exactly two pulses at every phase of scan_en's fall)
   * - T2
     - Both pulses of a bf capture can end as late as the switch plus 6.5 bf periods, 13.7 ns at SS. A tester
       that holds scan_en low for one 10 ns scan_clk period switches the output mux to scan_clk during the
       second bf pulse.
     - medium
     - The integration notes require scan_en to stay low for at least 15 ns (seven bf_clk periods and the
       switch), that is two scan_clk periods at 100 MHz.
     - derived in the integration notes; the unit test's phase sweep holds scan_en low for eight bf periods
       (16.3 ns), and no shorter window is simulated
   * - T3
     - The plan's tree target left 50 ps for the pin buffer, gate and mux without giving their delays, and took
       the farthest core sink as 340 um from the pin where the floorplan gives at least 357 um.
     - medium
     - The plan now budgets the insertion from the clock breakdown's stages at SS with the 5% derate.
     - clock report (insertion per mode at SS on the sign-off parasitics) and ``make clock-breakdown``
   * - T4
     - The gate adds its delay to the functional clock path, which the west response outputs' 424 ps budget
       must absorb together with clock-to-output and wire.
     - medium
     - No change. The west budgets count from the domain's mean clock arrival, so the gate's delay moves the
       reference and the launch alike. Only the skew of the response registers against the mean remains.
     - sign-off slack check (port budgets in func and capture at SS)
   * - T5
     - If the gate's enable in test mode were the pulse enable alone, shift data in the control flops would open
       the gate during shift and leave an extra edge at scan_en's fall.
     - low
     - Not a fault of the design. The enable is ~test_mode | ((pulse_enable[0] | pulse_enable[1]) & ~scan_en),
       so the gate is closed whenever scan_en is high in test mode. The plan now gives the equation.
     - unit test (no source edge in shift), occ-pulses (none during shift)
   * - T6
     - If scan insertion tied the pulse gate's test enable to scan_en, the gate would be open in shift and pass
       free-running pulses at capture entry.
     - medium
     - Not a fault of the design. The pulse gate's test enable is tied low in the RTL and the flow adds no scan
       logic to clock gates. The plan now says so.
     - occ-pulses on the synthesized and routed netlists (no pulse during shift), unit test
   * - T7
     - The control flops are clocked by the ungated source in capture, so their unloaded values depend on the
       tester's timing.
     - low
     - The integration notes ask test generation to load the control flops with 0 and mask them on unload.
     - none; test generation is outside the block
   * - T8
     - test_mode changing while a source clock runs can leave a runt at the gate's latch.
     - low
     - The integration notes require test_mode to change only with both functional clocks stopped or their
       domains in reset.
     - none; the constraints' exception reasons state the same condition
   * - T9
     - scan_en is not qualified by test_mode at the scan enable pins, so scan_en = 1 in functional operation
       shifts every flop.
     - low
     - No change. The interface already requires scan_en = 0 whenever test_mode = 0. The output mux's select is
       qualified, so the functional clock stays on its path.
     - unit test (func mode with scan_en toggling passes every source edge)
   * - T10
     - In shift the pulse gate's enable has no capture clock, which could leave an unconstrained endpoint.
     - low
     - The gate's enable and its clock gating check lie behind the output mux's deselected input in shift, and
       the flow's constraint check counts no unconstrained endpoint there.
     - ``make check-constraints`` in CI (fails on an unconstrained endpoint)


Fourth review: macro clock gates
--------------------------------

For release 1.1 every macro clock pin was put behind a clock gate of its own, enabled by the macro's access signal
and opened by scan_en in shift, and the tree stage hangs the gates where the macro pin leads its writers by about
30 ps. The review worked from the requirements and the changed plan only, and took each case to a failing
example or to the rule that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The regfile's read and write clocks come from two gates, so the order of their edges at one clock edge is
       set by the layout and the corner, and in RTL by the simulator. A lookup that reads the entry whose fill
       offset is written back on the same edge would get old data, new data or X, and a wrong fill offset puts
       PRBs at the wrong frequency index with no error at the ports.
     - high
     - The plan now states that such a read is undefined. The section table already forwards the word written
       on the same edge, the regfile model now returns X for that read, and both regfile gates hang on one tree
       buffer.
     - bench and idle-read-x with the X-returning model (842 such reads in the twelve runs, all forwarded),
       ``make section-forward`` (fails on a table without forwarding), gatesim in sign-off
   * - M2
     - A gated macro holds its last read word, so a unit that takes read data in a cycle without its own read
       would pass every test where the ungated model gave X.
     - medium
     - Simulation-only option PRBX_IDLE_READ_X in the wrappers drives read data to X outside the cycle after a
       read. No unit reads data it did not ask for.
     - ``make idle-read-x`` (twelve bench runs pass; fails on a weight loader that takes the word a cycle late)
   * - M3
     - The gate's enable duplicates the macro's own access pin, so a gate enable stuck at 1 passes every
       functional test and the equivalence proof. The plan did not say that the access pins stay connected.
     - medium
     - The plan states that each enable is the same net as the access pin, which stays connected. The unit test
       counts macro clock edges against the access signal, and the power run's activity shows each macro clock
       toggling at its access rate.
     - ``make macro-gates`` (fails on a gate held open), macro clock-pin rates in each power run record
   * - M4
     - If the RTL gate model delayed its output by a nonblocking assignment, the macro would sample the next
       cycle's inputs in RTL only.
     - medium
     - The gate model is a transparent-low latch with a continuous AND. The unit test has a full-rate phase of
       back-to-back reads and writes driven from the rising edge.
     - ``make macro-gates`` (fails on a gate model with a nonblocking output)
   * - M5
     - The 30 ps lead covers less than the macros' derated 55 ps hold plus uncertainty, and the plan gave no
       corner for the 30 ps and 60 ps figures.
     - low
     - The plan says that the lead is estimated at SS in the tree stage and that hold repair covers the rest,
       signed off at FF. Insertion and skew with the macro pins included are reported at SS in every mode.
     - sign-off slack at FF in every mode, clock report
   * - M6
     - If an enable were taken ahead of the wrapper's access pin, the gate would open a cycle early and its
       setup would lose the lead.
     - low
     - The plan states that each enable is the macro's access net, timed by the clock gating checks.
     - sign-off slack (gating checks at SS and FF)
   * - M7
     - The Scan section said that scan_en drives every clock gate, which taken literally would open the
       controllers' pulse gates in shift.
     - medium
     - The plan now says every register and macro gate, with the pulse gates' test enables tied low.
     - occ-pulses on the synthesized and routed netlists (no pulse in shift)
   * - M8
     - The scan_en fall check predates the macro gates, which are now among the earliest core clock pins.
     - low
     - The clock report times scan_en at every SE pin of a scan flop or clock gate, the macro gates included,
       on the release 1.1 layout.
     - clock report at SS and FF, occ-timed, scan-shift on the routed netlist
   * - M9
     - The macro gates are hung on the tree after the last equivalence point of CI, so a wrong reconnection
       would pass CI.
     - medium
     - The tree stage stops if a macro gate hangs behind another clock gate or drives anything but its own
       macro. A first trial (power-2) hung macros behind register gates, which this query now stops.
     - the tree stage's query, sign-off equiv and rtl on the routed netlist (clocks and macro pins)
   * - M10
     - The plan gave no reason or figures for the change, and the figures rest on typical-only macro views.
     - low
     - The plan gives the release 1.0 power and access rates, marked as estimates. The run records give the
       power before and after by group.
     - power check of each run record
   * - M11
     - The edit broke the Memories paragraph, so "them" read as the gates, and the gates were not placed among
       the modes.
     - low
     - Memories restored. The macro gates have a subsection that gives their enable in every mode.
     - none (text)
   * - M12
     - An integrator needs to know that memory test access must drive the wrappers' access signals, that
       scan_en must be 0 in operation, and that ATPG must treat the macro outputs as unknown.
     - low
     - Added to the integration notes.
     - none (text)

Fifth review: control clock of the clock controllers
----------------------------------------------------

Release 1.1.1 replaces the controllers' control mux, which switched while the source clock ran, by two gated legs
merged in an OR gate. The review worked from the requirements, the changed plan and the change's own RTL, and
worked each case through with the kit's Liberty figures at SS and FF in simulations of its own. It was made on the
first form of the change, which sampled the select in a latch open while the source clock is high, ahead of the
source gate. The locked testbench then failed that form on its routed netlist (C12), and the second form lets the
source gate's own latch sample the select. The rows say which form each finding concerns. The second form was not
reviewed again from the plan alone. Its cases were run by the unit test (``make occ-unit``, every ps of each
period, the glitch, test_mode, stopped-clock and unload parts) and the routed-delay sweep (``make occ-timed``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - First form: scan_en also entered the source gate's enable directly. A scan_en glitch, a capture shorter than
       15 ns or a late-starting source moved the enable up to 41 ps (SS) before a source edge, inside the gate's
       setup window, with the latch ahead of the gate meant to keep it out of that window.
     - high
     - Second form: the gate's latch is the sampling point by design. Its setup window at SS is 41 ps of the
       941 ps core period. A select there delays the leg's next rise by the latch's resolution time, and a pulse
       under the flops' minimum width would need more than 440 ps of it.
     - occ-unit (the gate's latch settles either way in its window: 58 and 131 hits at SS in the sweeps, every one
       two whole pulses), occ-timed
   * - C2
     - Capture entry and exit at every phase of scan_en's fall and rise, for both clocks at SS and FF.
     - none
     - Two whole pulses, five control edges and no runt at every phase, in both forms.
     - occ-unit (every ps of each period, three corners), occ-timed (5 ps steps on the routed layout)
   * - C3
     - First form: the latch kept the open select of functional mode until its clock had run once with scan_en
       high, so a clock started during the first load passed one edge to the control flops, which then shifted
       alone (39 of 40 entries).
     - high
     - Second form: the gate's enable is low whenever scan_en is high, whatever the clock does, so no source edge
       reaches the control flops in shift.
     - occ-unit (test_mode with clocks stopped: 0 source edges at the control flops; stopped source parts)
   * - C4
     - Nothing stated what a load must put in the control flops. Of the 32 values of one controller only 00000,
       10000 and 11000 give two pulses, and the unload value 11100 gives none.
     - high
     - The interface and the plan now require 0 in the ten control flops in every load. Since C13 a load of 0
       into the two stages alone also gives two pulses.
     - occ-pulses and occ-timed load 0 through the chains, and the occ_pulses failing case; occ-unit's
       stages-only load
   * - C5
     - The plan named only the pulse gates as keeping their test enable tied low. Scan insertion that tied the
       new source gate's test enable to scan_en gave the control flops 34 to 37 edges in a six-cycle load.
     - medium
     - The plan's Scan section names all three gates. The flow leaves every controller gate alone, and the
       floorplan check fails a controller gate whose test enable is not tied low.
     - check-floorplan in CI, and its failing case
   * - C6
     - A source clock stopped high in functional mode holds the source gate's latch open and the control clock
       high through test entry, so no scan_clk edge reaches the control flops.
     - medium
     - The interface requires a stopped functional clock to stop low.
     - occ-unit (stopped source held high: recorded)
   * - C7
     - The plan gave the select delay as 330 ps at SS and 150 ps at FF, and a first-pulse bound that did not
       read as intended. The kit's Liberty gives 340 to 380 ps at SS with the inverter.
     - low
     - The plan and interface give 155 to 180 ps at FF and 340 to 380 ps at SS. In the second form the first
       pulse comes between s + 3T and s + 4T, and a bf capture ends by 11.6 ns, so the 15 ns rule stands with
       3.4 ns to spare.
     - clock report (select fall and first control edge at SS and FF), occ-unit (first pulse times)
   * - C8
     - A scan_en glitch in a capture, a capture shorter than 15 ns, or a low glitch in shift longer than the
       select's delay line, breaks the pattern: the domain loses or gains pulses, and the control flops can take a
       source edge in shift.
     - low
     - None beyond the existing rules, which forbid both. The control clock carries no runt in any of these
       cases.
     - occ-unit (glitch parts, recorded)
   * - C9
     - test_mode changing while a clock runs gives runts on the domain clock, as in releases 1.0 and 1.1.
     - none
     - The interface already allows test_mode to change only with every clock stopped.
     - occ-unit (test_mode with sources running, recorded)
   * - C10
     - Reset during a capture.
     - none
     - The controller has no reset input and counts on. A reset pin that moves mid-capture changes only what
       its synchronizer captures, so patterns hold core_rst_n and bf_rst_n steady through a capture.
     - occ-unit (power-up from an unknown state: the state comes from the load alone)
   * - C11
     - The unload of the control flops.
     - none
     - Every capture within the rules unloads 1, 1, 1, 0, 0, because the source leg closes before scan_en
       rises. Test generation may expect these values or mask them.
     - occ-unit (unload at every sweep point), occ-timed (state after every capture)
   * - C12
     - First form: the control flops saw the first source edge only after the latch ahead of the gate had taken
       the select, a half period or more late. The locked testbench's probe drops scan_en for two source edges and
       expects both synchronizer stages of each controller to change.
     - high
     - The second form passes the first rising edge after the select falls, as releases 1.0 and 1.1 did.
     - sign-off gatesim capture on the routed netlist (ctl-3: 8 flops changed, 4 expected)
   * - C13
     - Second form, as first run (ctl-4, commit f73ded9): the count was taken as done with capture_seen set and
       both pulse enables clear. The locked testbench loads 0 into the two synchronizer stages alone and leaves
       capture_seen at 1 from the capture before, so the source leg stayed closed and the capture gave no pulse.
       This is the load that C4 warned of, and the testbench does not keep the rule that C4 added.
     - high
     - The count is done only with the second stage set as well. From the load 00100 the stages then count up,
       capture_seen reloads 0 from the second stage, and the two pulses follow as from 00000.
     - occ-unit (stages-only load part, seen to fail on f73ded9 with 0 capture pulses), sign-off gatesim capture
       on the routed netlist (ctl-4 failed it; signoff-6)

Sixth review: reader read timing and the weight loader's holding registers
--------------------------------------------------------------------------

The read-side unit test found drains that lost bf_clk cycles under weight writes (read-side-1). The reader now
issues the read for a PRB's words only when every opener left in the current PRB has its vector, and the weight
loader has three holding registers instead of two (read-side-2). The review worked from the requirements and the
changed plan only, with a cycle model of the plan's rules of its own. It recomputed the budgets: a PRB has
8.65 core cycles (four bf_clk transfers), a weight write takes three beats, so at most one comes every third
cycle, and the table's port then carries at most 2.9 writes and 4 vector reads a PRB. The three faults it showed
were omissions of the plan, which the RTL already handled; the plan now states each rule.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Every PRB opens four layers and bw_tready is held low from the strobe. The weight FIFO and the three
       holding registers fill, and the early flags read of the next PRB asks for four more vectors. As the plan
       read, five requests could then wait in the loader's queue of four, one would be lost and the drain would
       never end.
     - high (plan)
     - The reader has at most four requests outstanding from request to push, so the queue cannot overflow. The
       plan now states the bound.
     - the loader's request_room assertion, compiled into the read-side unit test's simulations, which do not
       fire it (read-side-2)
   * - W2
     - A bf reset in mid-drain with bw_tready low and all three holding registers full. As the plan read, the
       loader kept them and pushed three stale vectors into the emptied weight FIFO, ahead of the next drain's
       first opening.
     - medium (plan)
     - The core side's crossing reset clears the loader's queue and holding registers and discards a read in
       flight. The plan now says so.
     - read-side unit test, resets in mid-drain; a reset with all three registers full is not arranged there
   * - W3
     - iq_tready falls while a PRB's first read, for its words, is out. The words return before the current PRB
       has left and are read again, and the second read returns cleared presence bits, so the PRB would go out
       zero-filled.
     - medium (plan)
     - The reader keeps the flags, entry indexes and beam IDs of a PRB's first read and takes only the words from
       the second. The plan now says so.
     - bench run backpressure (random iq_tready), read-side unit test (ready patterns), mutant proof
       reader_repeat_read
   * - W4
     - Throughput: four, three, one or alternating opening layers, writes every 3 to 8 cycles at every offset,
       packets of two 3 and 4 cycles apart.
     - none
     - Holds. The worst case in the review's model takes 8.27 core cycles a PRB against 8.65, a margin of about
       4%, so one more cycle in the request or return path would use it up.
     - read-side unit test (read-side-2: 0 of 27,540 drains failing)
   * - W5
     - A weight write to the beam being read, a core reset, the first access after reset.
     - none
     - Holds. The write takes the port first and the read waits a cycle, and the interface leaves that order free.
     - bench reset runs, read-side unit test
   * - W6
     - Area and power of the third holding register (258 flops).
     - none
     - About 120 um2, utilization about 0.2 points higher, well under the floorplan's stop. The register loads only
       when a vector lands.
     - floorplan check; signoff-7 power

Seventh review: clear on read (release 1.2.1 ECO)
-------------------------------------------------

Release 1.2.1 clears a counter on a read whose response the queue takes. prbx_response tells the register block
in the read's own cycle whether the response will be dropped (queue_full_next), and the change goes into the
release 1.2 layers as a metal-only ECO on the spare modules. The review worked from the requirements, the plan,
the interface's Counters part, the RTL change and the ECO plan. We took layout figures from spares-1 (netlist,
DEF and sign-off parasitics) and from a full rebuild of the release 1.2 base with the current synthesis script,
which has no record in runs/ yet. On both we ran our own setup analysis at SS (sign-off parasitics on spares-1,
placement estimates on the rebuild) and a cell-level simulation of each counter's next-state logic, which
matched the RTL on 4,096 random vectors. The queue was checked in every reachable state by a small model of
prbx_response. The patched RTL was not simulated by the review, and the ECO stage was not run. The clearing rule
held in every case we worked (E4 to E6). The faults are in the ECO plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - spares-1, on which the Spare cells section rests, still has route-9's synthesis. Seven counters (all but
       CPLANE_FULL and CPLANE_LATE) sit behind 14 clock gates whose enables carry the clear, so a clearing read
       with no event would leave the gate shut whatever D does. Four counters also lack a single mending net.
       UPLANE_NO_MATCH at 16'h00BD, read with the response taken and no event, must become 0. Its clear enters
       through three AO21 cells, merged with the reset, with bit 0 and with bit 15, and replacing the first alone
       gives 16'h0001. UPLANE_WINDOW, UPLANE_UNALIGNED and RSP_DROPPED are alike. The only net that carries
       every clear is the shared write decode, which also drives SYMBOL and position_valid.
     - high
     - Done. Release 1.2 (route-11) is that rebuild, signed off by signoff-8. Its counters have no clock gate; on
       it the write clear of each counter enters through one to three base gates that take the write decode with
       the counter's select (16 pins in all), which the patch takes over (eco-2).
     - the ECO stage's point-by-point proof of the patch (eco-2), sign-off's equivalence item (signoff-10)
   * - E2
     - The plan gives no budget for the new path from rsp_tready through queue_full_next to the clear nets. On
       spares-1 rsp_tready leaves its port buffer at 908.5 ps behind two hold buffers, and the MALFORMED clear
       net is required at 939.7 ps, which leaves 31 ps for at least three gates and about 40 um of wire. Stages
       on the existing rsp_tready paths take 24 to 49 ps each at SS. On the rebuild the port buffer output is at
       839.7 ps and the ten nets are required at 1,002.3 ps (STROBE_DROPPED) to 1,124.5 ps, which leaves
       162.6 ps for the gates, a buffer for ten loads and 23 to 33 um of wire. The rsp_tready paths into
       prbx_response have little slack already (14.1 ps on the rebuild, the worst of the layout in our estimate,
       and 60.7 ps at sign-off on spares-1).
     - medium
     - Done in eco-2. The plan gives the budget on route-11 from sign-off's timing inputs (budget-1: 92.8 ps after
       the port buffer for STROBE_DROPPED's AND2 pin, 140.2 ps for CPLANE_FULL's, 159.8 ps or more for the rest),
       and the patch enters rsp_tready only at the two gates that form the clear term, everything else built from
       registers ahead of them. eco-1's attempts had not tried this.
     - sign-off timing of the ECO at SS and FF (eco-2 attempts, signoff-10)
   * - E3
     - On the rebuild the 144 counter flops lie in 18.5 x 16.7 um. Four modules lie within 30 um of some of them
       (38, 30, 23 and 31 reach 144, 75, 35 and 24 flops), but only module 38 lies within 30 um of all ten nets
       to be replaced (7.3 to 13.3 um), and module 30 of one. Each net needs one or two cells, queue_full_next
       about five and the read term one or two, so about 25 cells by our count against the 14 logic cells of
       module 38, which hold one AO22 and two INVx2. The rest go to modules 30, 23 and 31, 31 to 33 um from the
       middle of the counter logic, where the plan assumes 30 um at most.
     - low
     - Done in eco-2. The patch takes over the counters' own write-clear gates rather than replacing their nets,
       so it needs 16 spares, not about 25, all in modules 38 and 30; the stage refuses a spare more than 35 um
       from a load or a base driver (60 um for a BUFx4), and the plan's count is corrected with the reason.
     - the ECO stage's reach check and its refused bad patch (make eco-stage-fail), sign-off timing of the ECO
   * - E4
     - Counter races. Increments in the cycle of a clearing read, in the cycle before and after, steps of 2 from
       CPLANE_FULL and CPLANE_LATE, a read then a write and a write then a read of one counter in successive
       cycles, two reads back to back, and saturation (16'hFFFE plus 2, 16'hFFFF plus events, a clear with a
       step of 2).
     - none
     - Holds. A read returns the value at the start of its cycle and the counter keeps only that cycle's step,
       so each event is returned once. A write after a read drops the events of the read's cycle, which the
       rule allows because software wrote. A saturated counter returns 16'hFFFF once and then counts from the
       read's step.
     - the patched bench's counter tests in the config run (running totals, a read in the increment cycle,
       read and write in successive cycles, saturation)
   * - E5
     - queue_full_next against the drop one cycle later, in all 9 reachable states (count 0 to 7 held behind the
       port, or empty), with response_valid and rsp_tready each 0 and 1, a response leaving in the same cycle,
       and reset.
     - none
     - Holds in all 36 cases. A free port leaves at most six waiting in the next cycle, and a held port drops
       exactly when the count with the arriving response reaches seven. In the first reset cycle the flag may
       come from the old state, but the counters are reset in that cycle.
     - the patched bench's counter tests (random rsp_tready in running totals, dropped reads), the ECO stage's
       point-by-point proof
   * - E6
     - A read of RSP_DROPPED whose own response is dropped.
     - none
     - Holds. The counter is not cleared, and the drop is counted two cycles later, so the next read that the
       queue takes returns the old value, this drop and any later ones.
     - the patched bench's dropped-read test and its RSP_DROPPED read into a full queue with rsp_tready rising 0
       to 19 cycles later

Eighth review: derivative prbx96
--------------------------------

prbx96 is release 1.2.1's function with 96 section-table entries and the 128-word payload regfile, built from the
same checkout as releases 1.2 and 1.2.1. The review worked from the requirements, the interface and the plan's
Derivative prbx96 section, and read the RTL, the design description and the configuration to check its claims. It
recomputed the counts, the visibility bound and the insert queue's size and found them right: 2,880 key flops,
2,688 compared bits, 24 entries behind each key copy, 2,264 added registers (which matches the synthesis), a
record visible 55 cycles after its beat at worst against the stated 56, and at most 48 records pending against a
queue of 50. It ran no simulation or layout.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - prbx96 has no 96-section cases: its root read release 1.2's, in which no case holds more than 48 records.
       The errors run's table-full case sends 51 records and expects CPLANE_FULL 3, which prbx96 stores. Entries
       48 to 95, index bit 6, the 97th refusal and the 56-cycle bound are never reached, and the workload peaks at
       40 sections in a symbol.
     - high
     - The generator and the model take the section count (``model/gen_cases.py --sections 96 --out
       tests/cases96``), and prbx96's root reads tests/cases96, with the 96th entry filled and the 97th refused,
       lookups into entries 64 to 95 and a workload symbol of 96 sections.
     - prbx96's bench runs table, errors and workload; prbx96's mutants (prbx96-bench-1, prbx96-2)
   * - D2
     - Release 1.2.1's counter tests live in the ECO's bench patch, which prbx96's root does not apply, so a read
       whose response is dropped at a full queue is never tried on prbx96, and a mutant that drops
       ``!queue_full_next`` survives.
     - high
     - The locked testbench must run unchanged, so the counter tests are generated cases of the config run
       (reads with the queue full and rsp_tready held low, an increment in the read's cycle, every counter),
       not the bench patch.
     - prbx96's bench run config; prbx96's mutants
   * - D3
     - The shared SDC selects the macros for the typical-only derate as fakeregfile_64x64, which matches nothing in
       prbx96 (check-constraints fails, and the regfile is timed 10.9 ps optimistic). The clock report, scan-enable
       timing, the timed controller sweep, the hold-buffer count, the views and the routed picture read only the
       64x64 regfile's views.
     - high
     - The SDC names any fakeregfile, and every script takes the regfile from DESIGN.
     - prbx96-place-1 (constraints in every mode); the own checks on prbx96's routed layout (prbx96-route-1)
   * - D4
     - Equal netlists do not show an equal layout: the ECO's moves table names cells that the layout flow creates
       and spares at fixed places, so any change to release 1.2's layout makes the ECO stage refuse its patch.
     - medium
     - Release 1.2's flow is rebuilt through the final DEF after the flow's changes and compared byte for byte
       with route-11's.
     - rebuild-1
   * - D5
     - 335 x 209 um is 775 rows, which puts the north macros' pins 42 nm off the M4 tracks, and the floorplan stops.
       Widening the west band by the core's added width (8.4 um, 1,757 um2) leaves its new strip full, since the
       table grows by 1,758 um2 once scan flops are counted.
     - medium
     - The core is 772 rows by 336.906 um (53.0%, 1.616:1). The west band widens from 64 to 74.4 um, which gave
       the compare +208.9 ps against +175.4 ps with the band left at 64 um.
     - prbx96-place-1
   * - D6
     - The same 25 um spare grid gives the larger core the same 75 modules, 1.6% of about 73,400 routed
       instances.
     - medium
     - prbx96 takes a 23 um step: 88 modules, 2.1% of the placed cells, every logic cell within 21.9 um.
     - prbx96-place-1 (the floorplan check's reach)
   * - D7
     - The register and clock goal (21.2 mW) lay under its own derivation (21.25 mW), and the power goal (48.0 mW)
       0.3% over its estimate, with the clock share taken from an older layout.
     - medium
     - Both goals are derived from signoff-10's split and given 3% for the estimate: 49.7 and 21.9 mW.
     - prbx96-2: 47.37 / 19.58 mW against 49.7 / 21.9 mW
   * - D8
     - A key copy is 25 flops, not 29; the 48-entry queue's records are 30 bits; the allocation estimate left out
       push_a and push_b's fan-out to 50 queue slots (about 25 ps).
     - low
     - Corrected in the plan; the allocation estimate is now +80 ps.
     - prbx96-place-1 (allocation +181.9 ps)

Ninth review: power-up of the crossing reset (release 1.2.3)
------------------------------------------------------------

Release 1.2.3 adds two counters to the crossing reset so that the handshake leaves the shortest power-up known from
an unknown start (PRBX plan, Resets). The review worked from the requirements, the interface and the plan, and read
the change's RTL in its first form, in which the bf counter held the bf side's crossing reset rather than its
request. It ran the crossing unit test (192 runs), the unknown-state check at the shortest power-up, and benches of
its own: the power-up from the unknown start at 576 pairs of clock phases, with each synchronizer capturing on time,
a cycle late, or at random, a second reset of either domain at 40 offsets through each counter, and resets in
operation with the strobe synchronizer, to time when strobes are accepted again. It found no pointer cleared while
the other side was out of reset, and no unknown value after the counters' reload.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A 4-cycle bf reset alone: STATUS[1] falls 14.9 to 18.9 ns after bf_rst_n rises, and the bf side leaves the
       crossing reset 3.3 to 5.6 ns later (7.8 ns after two bf resets back to back). A strobe in that gap is lost
       while STATUS[1] reads 0.
     - low
     - The bf counter holds the request instead, so the core side keeps hold and both sides leave together.
     - ``make crossing-unit`` and ``make x-check`` at the shortest power-up (power-up-1)
   * - P2
     - After a core reset of 12 cycles or more the core side leaves 24.5 to 27.2 ns after the pin rises, against the
       plan's 4 bf_clk and 3 core_clk cycles plus 12, and the unit test's bound of 9 bf_clk and 12 core_clk cycles
       holds only because it adds the two clocks' periods.
     - low
     - The plan derives both cases again (15 bf_clk and 6 core_clk cycles after a bf reset, 4 and 23 after a long
       core reset), and the unit test's bound is the first.
     - ``make crossing-unit`` (release bound)
   * - P3
     - The plan's margins cited a record that was not yet written, and a four-state run alone cannot make a
       synchronizer late. A core reset of 11.43 cycles is lengthened at 720 of 1,440 phases, against "12 cycles or
       more".
     - low
     - power-up-1 records how the late runs were made (a third stage in the handshake's synchronizers). The
       interface says that a reset of more than 11 cycles may be lengthened, depending on the phase.
     - power-up-1
   * - P4
     - The unit test's random two-state start scrambles every flop of the crossing but the two counters, which stay
       unknown.
     - low
     - Both counters are scrambled too.
     - ``make crossing-unit`` (power-up from a random start)

