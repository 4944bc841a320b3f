PRBX plan
=========

PRBX takes the O-RAN downlink fronthaul of four layers on one 128-bit stream, keeps one symbol of
frequency-domain PRBs per layer in ping-pong SRAM buffers, and hands each symbol to the beamformer on bf_clk as
384-bit IQ, with each section's beam weights ahead of its first PRB. It is one flat ASAP7 block named ``prbx`` with
ten SRAM macros. The ports, packet formats, registers and reset behaviour seen from outside are given in the PRBX
interface note. This note gives the structure behind them.

We keep one level. At about 50,000 instances from synthesis the block places, routes and signs off in one run, and
a partition boundary would only add views, budgets and a flat-timing step without shortening any path.

The estimate of 50,000 counts synthesis alone (50,229 cells at the first synthesis, SECTIONS 48). The layout adds
cells of its own, so the routed count is corrected to about 60,000. In release 1.0 (route-4, counted by
``scripts/instance_breakdown.py`` on the routed netlist) the 60,265 routed instances, taps and fill left out, were:

.. list-table::
   :header-rows: 1

   * - Step
     - Instances
   * - Synthesis, macros included (scan swaps flops in place and adds none)
     - 50,163
   * - Clock trees, macro clock buffers and delay chains
     - 1,392
   * - Hold buffers
     - 2,514
   * - Port buffers
     - 176
   * - Repair (rebuffering and splits)
     - 6,020

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Parser
     - prbx_parser
     - core
     - registers the west input, realigns bytes into PRBs, decodes eCPRI, C-plane, U-plane and configuration
   * - Section table
     - prbx_section_table
     - core
     - keys in flops with a one-cycle parallel compare, payload in the 64x64 regfile, insert queue
   * - Gather
     - prbx_gather
     - core
     - U-plane pipeline, eight layer buffers, presence bitmaps, the accept window
   * - Weight loader
     - prbx_weight_loader
     - core
     - weight table, configuration writes, vector reads for the reader
   * - Reader
     - prbx_reader
     - core
     - drains a symbol in frequency order, zero-fills, marks section openings
   * - Strobe crossing
     - prbx_strobe_sync
     - both
     - symbol strobe from bf_clk to core_clk by a toggle synchronizer
   * - Crossing FIFOs
     - prbx_cdc_fifo (u_iq_fifo, u_bw_fifo)
     - both
     - IQ items and weight vectors from core_clk to bf_clk
   * - Crossing reset
     - prbx_crossing_reset
     - both
     - request and acknowledge of the crossing reset between the domains
   * - Expander
     - prbx_expander
     - bf
     - expands each PRB to 24 values of 16 bits
   * - East outputs
     - prbx_east_out
     - bf
     - iq and bw output stages with skid registers, vector-before-opening order
   * - Registers
     - prbx_regs
     - core
     - register file, counters, SYMBOL, command execution
   * - Responses
     - prbx_response
     - core
     - response queue of eight and the rsp port
   * - Clock controllers
     - prbx_occ (u_core_occ, u_bf_occ)
     - each
     - functional clock, scan_clk in shift, two pulses per capture
   * - Reset synchronizers
     - prbx_reset_sync (u_core_reset, u_bf_reset)
     - each
     - two-flop synchronizers for core_rst_n and bf_rst_n

Wrappers keep kit cells and macros out of the units: prbx_ram_256x256 (fakeram7_256x256), prbx_regfile_64x64
(fakeregfile_64x64), prbx_icg (the kit's ICG), prbx_sync (two-flop synchronizer) and prbx_clock_mux. Shared types
are in prbx_pkg.

U-plane pipeline
----------------

The stream cannot stall, so every step is a fixed number of cycles from the beat that completes a section header
(cycle 0):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - the beat that completes the section header is registered at the west edge
   * - 1
     - the header is decoded and its key registered (one copy for each quarter of the table)
   * - 2
     - the key is compared with every entry in parallel
   * - 3
     - the hit vector is encoded to an entry index, lowest first, and registered as the regfile's read address
   * - 4
     - the payload is read, the fill offset forwarded, and the range and window checks made
   * - 5
     - the write descriptor (layer, half, start index, count, entry, beam ID, accept) is registered
   * - 6
     - the first PRB write reaches its buffer macro

The parser presents each PRB two cycles after the beat that completes it, so the first PRB of a section appears no
earlier than cycle 2. PRBs wait in a delay line that is matched to the descriptor, and every PRB of the section is
written with the descriptor's accept decision. A second header of the same record two beats later reads the
regfile before the first header's fill offset has been written back, so the fill offset is forwarded from the
write-back register when the entry and the symbol match.

Unit interfaces
---------------

All internal signals are active high. Each domain's units take the synchronous reset ``rst`` of their domain's
reset synchronizer, and the crossing's units also take the crossing reset of their side (``crossing_rst``).
Types are those of prbx_pkg.

Parser outputs (core_clk):

.. list-table::
   :header-rows: 1

   * - Signal
     - Type
     - Meaning
   * - record_valid[1:0], record[2]
     - section_record_t
     - up to two complete and valid C-plane records a cycle, record[0] first
   * - header_valid, header
     - uplane_header_t
     - a valid U-plane section header, in cycle 1
   * - prb_valid, prb_data[223:0]
     - PRB bytes, byte b at [8b+7:8b]
     - the next PRB of the current section, two cycles after the beat that completes it
   * - command_valid, command
     - command_t
     - one configuration command (register write, register read, weight write, unknown)
   * - weight_write_valid, weight_write_beam[7:0], weight_write_vector[255:0]
     -
     - a complete weight write, in the same cycle as its command
   * - malformed
     - pulse
     - one malformed packet

The parser drops the rest of a packet at the first fault, and after a core reset it discards up to and including the
first beat with fh_tlast = 1.

Section table and gather (core_clk). The gather owns the U-plane pipeline and looks records up in the table through
the table's key and result ports, which are private to the two. Inputs from the registers are ``position_valid``,
``position`` and ``next_position`` (position_t), ``drain_running``, and ``buffer_clear``, which empties the table and
clears every presence bit in the cycle that it is 1. The reader reports ``drain_done`` with ``drained_position``, and
the table then frees every entry whose last symbol is that position. Counter pulses: ``uplane_no_match``,
``uplane_range``, ``uplane_window``, ``uplane_unaligned`` (one each a cycle) and ``cplane_full[1:0]``,
``cplane_late[1:0]`` (counts of 0 to 2 a cycle).

Read port of the buffers, between reader and gather:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - read_request, read_half, read_prb[7:0]
     - reader to gather
     - read PRB read_prb of half read_half in all four layers, and clear its presence bits
   * - read_valid, read_word[4][255:0], read_present[3:0]
     - gather to reader
     - two cycles after the request: the four words and their presence bits before the clear

A buffer word holds the PRB in bits 223:0, the record's entry index in bits 230:224 and its beam ID in bits
238:231. A half is closed to writes from the strobe that starts its drain until ``drain_done``, so each single-port
macro has exactly one user in any cycle.

Reader (core_clk):

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - strobe
     - from prbx_strobe_sync
     - one pulse for each strobe
   * - drain_start
     - to registers
     - a strobe starts a drain in this cycle, so SYMBOL advances on the same edge as drain_running rises
   * - strobe_dropped
     - to registers
     - a strobe was dropped
   * - drain_running, drain_done, drained_position
     - to registers, gather, table
     - drain state
   * - vector_request, vector_layer[1:0], vector_beam[7:0]; vector_done
     - to and from the weight loader
     - load one weight vector into the weight FIFO; done when it has been pushed
   * - iq_push, iq_item; iq_full
     - to the IQ FIFO
     - one IQ item (iq_item_t)

For each PRB the reader reads the four layers in one request. For each delivered PRB whose entry index differs
from the layer's previous-entry register it asks for the vector and pushes the IQ item only once the vector is in
the weight FIFO. Every drain starts with each previous-entry register at NO_ENTRY, so a reused entry index still
loads its vector (R2). A crossing reset abandons the drain.

While openers of the current PRB still wait for vectors, the reader reads the next PRB early for its flags only,
so that its vectors are asked for behind theirs, and reads it again for its words. A read for words is issued only
when the current PRB will have left by the time they return, that is, when at most three of its items remain after
this cycle's push and every opener among them has its vector, counting one pushed into the weight FIFO in that
cycle. A vector still in the loader is not counted, because weight writes take the table's port first and can
hold it back. Words that still return early, for example while iq_full holds the current PRB, are dropped and
read again three cycles later. The first read of a PRB clears its presence bits in the gather, so the reader keeps
that read's flags, entry indexes and beam IDs and takes only the words from the second read. The reader has at
most four vector requests outstanding, counted from request to push, so the loader's queue of four never
overflows, whatever the weight FIFO and the holding registers hold.

Weight loader (core_clk): weight_write_valid, beam and vector from the parser take the table's port first, and a
vector request waits. It pushes weight_item_t items into the weight FIFO. A crossing reset on the core side
clears its request queue and holding registers and discards any read in flight, so no vector of an abandoned
drain reaches the weight FIFO after it.

A vector read takes three cycles from the port to the holding registers, and the macro's output is valid for one
cycle, so a read starts only when a holding register is sure to be free for it. With three holding registers a
read can start in every cycle that no write takes. With two, reads started at most twice in three cycles, and
packets of two weight writes 3 and 4 cycles apart then cost drains with four opening layers a PRB six or seven
bf_clk cycles (read-side unit test, read-side-2). The rule for the IQ output is that weight writes cost it no
throughput at any rate, in packets or alone, with any section pattern.

Registers and responses (core_clk): prbx_regs executes commands, keeps SYMBOL and the counters, and hands each
response (64 bits) to prbx_response, which holds a queue of eight, drives the rsp port and reports a dropped
response. ``buffer_clear`` is 1 in the cycle of a SYMBOL write and while the core side of the crossing is in reset.

bf side (bf_clk): prbx_expander pops IQ items and expands them; prbx_east_out holds the iq and bw output stages,
pops the weight FIFO and keeps the order rule of the interface note: a vector for layer L is offered only after the
previous IQ transfer of layer L has been accepted, and the opening IQ transfer only after its vector. Because the
reader sends the layers in strict rotation, the previous transfer of layer L is the fourth before the opening one,
so a count of accepted IQ transfers decides it. prbx_strobe_sync registers sym_strobe, turns each rising edge into
a toggle, and passes it to the core through prbx_sync. The toggle clears only with the crossing reset, and the
core's edge detector follows the synchronized toggle while the crossing is in reset and for the synchronizer depth
after it, so no reset makes a strobe (R5).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - core_clk
     - 941.176 ps
     - parser, section table, gather, weight loader, reader, registers, responses, FIFO write sides, all ten macros
   * - bf_clk
     - 2,034.505 ps
     - FIFO read sides, expander, east output stages, the strobe input
   * - scan_clk
     - 10 ns
     - shift only, into both clock controllers

core_clk and bf_clk are asynchronous. Each enters through its own clock controller (prbx_occ) placed next to its
pin. The source clock passes the controller's pulse gate and then its output mux in every mode, so functional and
capture mode share one path of two stages. Outside test mode the gate is held open. In capture it passes exactly
two full source-clock pulses: a synchronized fall of scan_en opens it for two source cycles. In shift the gate is
closed and the output mux selects scan_clk, whose select is test_mode and scan_en together.

The timer passes no edge through a clock gate whose enable is a constant 1. The functional constraints therefore
hold scan_en at 0, which holds the mux select at 0, and leave test_mode live as a static input, so the gate's
enable is not a constant there. test_mode takes half a period of each gate's own clock. Its path from one
domain's budget to the other domain's gate is bounded by one bf_clk period from the pin instead, because it changes
only with every clock stopped.

The gate's enable is ~test_mode | ((pulse_enable[0] | pulse_enable[1]) & ~scan_en), so it is closed whenever
scan_en is high in test mode. Its own test enable is tied low, and the flow adds no scan logic to it.

The controller's five control flops (both stages of u_capture_sync, capture_seen and pulse_enable[1:0]) shift on
scan_clk and count on the source clock. Their clock is the OR of two gated legs, and each leg carries only whole
pulses of its own clock:

- The scan leg is scan_clk through a clock gate enabled by scan_en. The test protocol changes scan_en only while
  scan_clk is low, and the gate's latch, open while scan_clk is low, would also keep a scan pulse whole if it did
  not.
- The source leg is the source clock through a clock gate whose latch is open while the source clock is low, so
  the leg opens and closes only between source pulses. The gate's enable is the inverse of the control select,
  which rises with scan_en and falls after a delay line (three hold buffers, the OR gate and an inverter, 155 to
  180 ps at FF and 340 to 380 ps at SS from the kit's Liberty). The select is asynchronous to the source clock, and
  the gate's latch is the one element that samples it. A select that meets the latch's closing edge leaves the latch
  to resolve, and that can only delay the leg's next rise by the resolution time, after which the high phase
  passes or is held back. A pulse under the control flops' minimum width (about 30 ps) would need the latch to
  resolve for more than 440 ps of a core_clk high phase, which is not credible for a latch.
- In test mode the source leg also closes once the controller has counted out its two pulses (the second stage
  and capture_seen set, both pulse enables clear). A load of 0 into the two stages alone, with capture_seen left at
  1, therefore still opens it. No source edge is then in flight at the control flops when scan_en rises. While
  scan_en is high the gate's enable is low, whatever the source clock does, so a clock that stops or starts in
  shift cannot reach the control flops. A clock stopped high in functional mode holds the gate's latch open and
  the control clock high, so a functional clock may stop only low. Outside test mode the control flops count on the
  source clock as before, and their state is unused.

The first form of this change put a latch open while the source clock is high ahead of the gate, so that the gate's
enable would change only in the low phase. It kept the control flops from the first source edge after scan_en
fell, and the locked testbench's probe of the chains, which expects two source edges to set both synchronizer
stages, failed on its routed netlist in run ctl-3. That form was dropped.

With the 1.0 and 1.1 controller, whose control clock was a static mux switched by the select while the source
clock ran, the switch could leave a runt of any width on the control clock. The routed-delay pulse check found it
at SS on the 1.1 layout (run occ-sweep-1).

The sequence of a capture, with s the select's fall after scan_en falls at its pin and T the source period:

#. The gate takes the enable in the low phase in which it rises, and passes the next rising edge r1, which leaves
   the source pin between s and s + T.
#. ~scan_en has been low since before s, so the edges r1 and r1 + T load the two stages in turn, and r1 + 2T sets
   capture_seen and pulse_enable[0].
#. The pulse gate passes the source edges r1 + 3T and r1 + 4T, the two capture pulses.
#. After r1 + 4T the controller holds stage 1, stage 2 and capture_seen at 1 and both pulse enables at 0, and the
   source leg closes before r1 + 5T.

The first capture pulse therefore leaves the source pin between s + 3T and s + 4T after scan_en falls, and the
second ends no later than s + 5.5T, 11.6 ns for bf_clk at SS with s at 400 ps (380 ps and 5% OCV). The
controller's last edge reaches the control flops no later than s + 5T plus the control clock's insertion, about
10.8 ns for bf_clk at SS. scan_en must therefore stay low for at least 15 ns. scan_en's fall must reach the
control flops' scan enable pins, plus setup, before r1 reaches their clock, and every other scan enable pin before
the first capture pulse reaches its clock. The five control flops take scan_en from a buffer of their own at the
scan_en port buffer, which repair may not touch. The clock report (``make clock-report``) times both conditions at
SS and FF on the routed layout, with 5% OCV and the setup uncertainty. The pulse check with routed delays (``make
occ-timed``) sweeps scan_en's fall and rise over each source period in steps of 5 ps at SS and FF. It fails on a
pulse count other than two, on any timing-check violation at a controller cell and on an unknown controller
state. Only the source gate's setup and hold on its enable are left out, because that gate samples an
asynchronous select by design, and the simulation lets its latch take either value there.

At unload the control flops hold 1, 1, 1, 0 and 0 in every pattern whose scan_en stayed low for 15 ns, because the
source leg closes before scan_en rises. Test generation may expect these values or mask the ten flops.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - scan_en = 0, test_mode static (0 in operation) and timed as an input
     - core_clk, bf_clk
   * - shift
     - test_mode = 1, scan_en timed as an input on scan_clk
     - scan_clk
   * - capture
     - test_mode = 1, scan_en = 0
     - core_clk, bf_clk

In capture the two controllers are not aligned, so paths between the domains keep the functional maximum-delay
bound and have no clock relation. In shift every flop runs on scan_clk through the two trees, and scan_clk's branch
to the bf controller carries delay that brings the two domains' shift arrivals within 30 ps (R11).

Resets
~~~~~~

core_rst_n and bf_rst_n are sampled as data by a two-flop synchronizer of scan flops in their own domain, and the
functional reset of the domain is the synchronizer's output alone, for assertion as well as release. The raw pin
therefore reaches no other flop, and every flop of the block is a scan flop with a synchronous reset. The clock must
run during reset.

Either reset resets the crossing: both FIFOs, the strobe synchronizer, the east output stages and the reader's
drain. prbx_crossing_reset runs a four-phase handshake. The core side raises ``hold`` for a core reset or when the bf
side requests it, and the bf side acknowledges through its synchronizer. Pointers clear only while hold and its
acknowledge are both seen, and hold falls only after both resets have ended, so no side reads a pointer in
mid-change. The core side of the crossing reset also drives ``buffer_clear``, which empties the section table and
the buffers and invalidates SYMBOL (second review, S2).

Minimum reset length. A reset must be sampled by its synchronizer on at least one clean edge and then hold the
synchronized reset for one cycle, so that every synchronously reset flop sees it. That is two cycles for sampling
plus one, and we state 4 cycles of the domain's own clock to leave one cycle for an edge inside the setup window.
The crossing handshake is latched by ``pending`` and ``bf_request``, so a reset of that length still completes the
round trip after the pin has risen. A bf reset's request stays up 8 bf_clk cycles after the reset (below), so both
sides leave the crossing reset within 15 bf_clk and 6 core_clk cycles of the last pin's rise (36.2 ns): 2 bf_clk
for the reset synchronizer, 9 for the request, 3 core_clk for the core side to see it and drop hold, 3 bf_clk for
hold to fall and its acknowledge to follow, and then 1 bf_clk on the bf side or 3 core_clk on the core side. After
a core reset long enough to raise ``reset_long`` the core side keeps hold 16 cycles more, which gives 4 bf_clk and
23 core_clk cycles (29.8 ns).

Power-up. Every flop starts unknown, the handshake's included, and ``reset_long`` raises hold once core_rst has been
seen for 12 cycles. At the shortest power-up (core_rst_n for 16 core_clk cycles, bf_rst_n for 4 bf_clk cycles)
the core reset ends three or four cycles after that, before the acknowledge of hold has come back, and the bf reset
ends before hold has reached the bf side. Two counters bridge the gap:

- after a core reset long enough to raise ``reset_long``, hold stays up for 16 more core_clk cycles
  (``HOLD_EXTEND_CYCLES``), so the release is not judged from an acknowledge that is still unknown;
- after every bf reset, the bf side's request stays up for 8 more bf_clk cycles (``BF_EXTEND_CYCLES``), so it is
  known until hold has been seen, and the core side keeps the whole crossing in reset meanwhile.

The request, not the bf side's reset alone, is held, so that both sides leave together and STATUS[1] stays true of
the bf side. With both counters, four-state runs at the shortest power-up passed with the core counter at every
value tried from 6 and the bf counter from 2, or 3 with each synchronizer of the handshake a cycle late to stand
for a metastable capture. Without the core counter the bf counter would need 5, or 7 late (power-up-1). So 16 and 8
leave at least 5 bf_clk cycles over the late case with both in place, and each side's counter also covers for the
other.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Word
   * - u_gather g_layer[L].g_half[H].u_buffer, 4 layers x 2 halves
     - fakeram7_256x256
     - 33.25 x 84.0
     - PRB in bits 223:0, entry index in 230:224, beam ID in 238:231
   * - u_weight_loader.u_weights
     - fakeram7_256x256
     - 33.25 x 84.0
     - 8 antennas x 16-bit I and Q, antenna a in bits 32a+31:32a with I in the low half
   * - u_section_table.u_payload
     - fakeregfile_64x64
     - 8.36 x 28.0
     - start PRB, end PRB, beam ID, and for each symbol parity a fill offset with its symbol

Each macro sits behind its wrapper, with a register stage at its inputs and outputs in its channel. The kit ships
only typical timing for the macros (218 ps read, 50 ps setup and hold), so they take a 10% derate in every mode,
and every figure that rests on them is an estimate. Their pins lie on one edge in M4 and they block M1 to M4. The
single-port buffers have one user in any cycle because the half under drain is closed to writes. The regfile keeps
the fill offset of both open symbols, since the two positions that the gather accepts always differ in parity.

Macro clock gates
~~~~~~~~~~~~~~~~~

On the sign-off workload of release 1.0 the macros' clock pins drew 32.8 mW of the block's 76.9 mW (signoff-3,
from the macros' Liberty, so an estimate), while ce was high in 13.4% of the cycles for a layer buffer and 1.4% for
the weight table, and the regfile read and wrote in 3.0% and 3.7%. Each macro clock pin therefore has a clock gate
of its own in the wrapper (the kit's latch-based ICG, sized ICGx4 in SLVT by the tree stage).

- The SRAM's gate is enabled by ce, the regfile's read gate by read_enable and its write gate by write_enable.
  Each enable is the same net as the macro's own access pin, which stays connected, so the macro still decides
  the access and the gate only withholds idle edges. In scan shift scan_en opens every macro gate, as it does
  every register gate.
- A macro takes no edge in an idle cycle, so its read data holds the last word read where the ungated model
  gives X. No unit may read a macro's data except in the cycle after its own read. The check ``make idle-read-x``
  runs every bench run with the wrappers' read data forced to X outside those cycles.
- The regfile's two gated clocks have no defined order at one edge, so a read of the word written on the same
  edge is undefined (the model gives X). The section table forwards the written word in exactly that case, and
  both regfile gates hang on one tree buffer.
- The gate's enable setup and hold are clock gating checks at the gate's clock pin, timed at SS and FF in every
  mode with the register checks. No macro gate has a constant enable in any mode (func and capture: the access
  signal, shift: scan_en).
- The gates take the macros' place in the tree (see Clock trees). In capture a macro gate opens only for an
  access that the loaded state asks for, so a macro is read or written at most on the two capture pulses, as
  before.

Floorplan
---------

The outline was derived from the first scan netlist and is fixed since. Standard cells (each flop counted as its
scan flop) take 9,932 um2 and the ten macros 25,371 um2. At 53% utilization the core needs 66,640 um2, which at
1.6:1 gives 326.48 x 204.12 um, rounded to whole sites and rows. The die adds a margin of 2.16 um (8 rows) on each
side, 330.80 x 208.44 um (68,953 um2), the specification's die area. A later netlist keeps this outline, and the
floorplan stops if its scan netlist and macros fill more than 58% of the core. That leaves room under the
placement density of 60% for the clock trees and hold buffers, which took route-1 from 53.0% to 55.7%.

- The layer buffers stand as facing pairs, each layer's two halves mirrored so that their pin edges face one 16 um
  channel. The channel holds that layer's write register, read mux and read register, and a straight M4 wire joins
  the two write pins of each bit.
- The north row holds the layer 0 and 1 pairs and the weight table, the south row the layer 2 and 3 pairs. Both
  rows stand flush with the core edge, so no short rows form beside them. Two rows of 84 um leave a middle band of
  36 um, which carries the gather spine east and the read returns. Buses also cross the macros on M5 to M7.
- The west band (64 um) holds the parser, section table, payload regfile, registers and responses. The east band
  (32 um) holds the FIFO read sides, expander and output stages, and is bf_clk's whole domain.
- West ports (fh, rsp) and east ports (iq, bw) are spread along their edges on M4. The 652 east pins fit on the
  204 um edge at two tracks each.
- core_clk and scan_clk enter on the south edge through the gap between the south pairs, with the core clock
  controller held in a 20 x 10 um region at the pin. bf_clk enters at the south-east corner with the bf controller
  beside it, so its mux is the root of a short tree into the east band.
- Macros have a 2 um keep-out. Taps stand every 25 um in every row, inside the kit's 30 um distance.

Power grid
----------

M1 and M2 follow the rows. M5 (0.12 um at 5.4 um) and M6 (0.288 um at 5.4 um) cross cells and macros alike, and the
M5 straps take vias to the macros' M4 supply stripes. M7 straps (0.544 um at 10.8 um) are the block's supply pins.
M8 and M9 are left to the SoC. The vias between M6 and M7 use a 78 nm cut pitch because the default array breaks the
V6 spacing rule.

The static drop limit is 3% per rail. At 0.7 V the block draws about 17 mW in its macros (eight layer buffers and
the weight table at 1.8 mW, the regfile at 0.4 mW) plus its logic. The M7 straps feed the grid every 10.8 um from
the SoC above, so no point of the core lies more than 5.4 um of M6 and M5 from a feed.

Clock trees
-----------

The targets are 350 ps insertion and 80 ps skew per domain, measured from the clock pin through the controller to
every sink, macros included, in every mode. The core domain's farthest sink lies about 340 um of wire from its pin,
and the controller adds its pulse gate and output mux in every mode. We therefore build the core tree to 300 ps,
with SLVT controller cells and trunk buffers on M5 to M7 (R6).

- The controller's output mux is the root of each tree, behind a buffer at the clock pin. Trunks, gated trees,
  leaves and the clock gates use SLVT cells. The root trees group their sinks in clusters of up to 24 within
  60 um under BUFx12f.
- Synthesis gates 68% of the registers (12,163 of 17,781 behind 1,085 gates, against 56% in release 1.0). A gate
  whose tree would be one buffer over 24 registers or fewer drives them itself, upsized to ICGx4 or ICGx5, and
  this is done before the root trees are built so that they balance the shorter branches. Only the larger gated
  nets keep a tree, of BUFx6f and BUFx4f. A gate whose registers and gate span more than 60 um keeps its buffer,
  and before any tree is built every gate more than 20 um from the centre of its registers is moved there, since
  the tree is balanced to its latest branch and a gate left beside distant enable logic made every register later
  (release 1.1: up to 118 um; ctl-2: 25 ps later trees than route-5). Release 1.1's trees stood 25 to 40 ps later than release 1.0's at the
  tree stage, and these rules gave most of that back (runs/power-attempts.rst).
- The macros' clock gates are taken off the tree before it is built and hung back, by a buffer of their own, on
  the ungated tree net that clocks the macro pin, through its gate, about 30 ps ahead of the flops that write it
  (estimated at SS in the tree stage). No macro is hung more than 60 ps ahead of the latest register of a sample,
  and the lead covers part of the macros' 50 ps hold, the rest coming from clock-to-output and hold repair, which
  is signed off at FF. The tree stage stops if a macro gate hangs behind another clock gate or drives anything
  but its own macro.
- The controllers' five control flops are clocked by their own OR gate outside the tree, behind a chain of SLVT
  delay buffers. Both leg gates sit on the source net ahead of the root, beside the pulse gate, with no tree. They lie on port paths, so they must be within 5% of the period of the port registers' mean at
  every corner. The chain grows until they are at most 25 ps ahead of the domain's mean at FF, and stops before
  their late arrival at SS nears the latest register, since the chain's derate would make them the latest sinks.
- scan_clk's branch to the earlier tree's controller carries delay buffers that bring that tree's shift arrival
  15 ps behind the other's at the tree stage, because routing moves the bf tree about 20 ps earlier. This keeps
  the two domains' shift arrivals within 30 ps (R11).

Scan
----

Every flop is a scan flop (SDFH of the same drive and threshold, swapped in after the floorplan) on one of 16 chains,
14 in the core domain and 2 in the bf domain, each balanced within its domain and stitched in placement order. No
chain ends on a synchronizer's first stage. ASAP7 scan flops have only QN, so the chains invert. scan_en drives every
SE pin and the test enable of every register and macro clock gate through its own buffer tree. The controllers'
pulse gates, source gates and scan gates keep their test enable tied low, since scan_en must never open them.
The floorplan check fails a controller gate whose test enable is not tied
low. In shift the macros are clocked on every scan_clk edge, with access
pins taken from shifting flops, as in release 1.0. The macros are black boxes to ATPG, so their outputs are
unknown in capture and their gates' enables get no scan coverage. The branch to the controllers' control
flops must reach them before their first source edge (see Clocks, resets and modes), so that branch is kept
short and no repair may lengthen it. In shift the controllers pass scan_clk, and the reset synchronizers and the
controllers' control flops shift like every other flop (R10). Every load must put 0 in the ten control flops:
of the 32 values of one controller only 00000, 10000 and 11000 give two pulses.

Spare cells
-----------

Release 1.2 puts spare-cell modules into the base layers, so that a later functional fix can be made as a
metal-only ECO. The spares stage adds them after global placement and scan stitching, and no later stage moves,
sizes, buffers or removes them.

A module holds 18 LVT cells in two adjacent rows (4.5 x 0.54 um). Every input of every cell, the flops' D, SI, SE
and CLK included, is tied to the module's TIELO output, and every output is left open. The TIEHI output stays
open as a constant 1 for a fix.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per module
     - Serves
   * - INVx2
     - 2
     - polarity, an OR from a NOR2, a mux select
   * - BUFx4
     - 1
     - a long wire to a new load
   * - NAND2x1, NOR2x1
     - 2 each
     - decodes and enables
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - set, clear and hold terms
   * - XOR2x1, XNOR2x1
     - 1 each
     - compares and inversions
   * - AO22x1
     - 1
     - a mux with an INVx2 on the select, or an OR with A2 and B2 on TIEHI
   * - SDFHx1
     - 2
     - state
   * - TIELOx1, TIEHIx1
     - 1 each
     - constant 0 for the module's inputs, constant 1 for a fix

A spare is named ``spare_m<module>_<type>_<n>`` (``spare_m07_nand2_1`` is the first NAND2 of module 7), and the
spares stage lists every spare with its master, place, orientation and module in ``spares.txt`` of the build.

Reach and pitch
~~~~~~~~~~~~~~~

A spare is only useful where its wires to the changed logic stay short. We require every logic cell to lie within
30 um of a module, measured Manhattan from the cell's origin to the origin of the nearest spare.

- Modules stand on a checkerboard: rows of modules a step apart, and along each row two steps apart, shifted by
  one step from row to row. A point then lies at most one step from a module. We keep 5 um of the reach for the
  snap to free sites beside taps and keep-outs, so the step is at most 25 um. Steps that divide the core evenly
  give 22.68 um between module rows and 46.64 um between modules along a row, with modules on the core's edges.
- A grid point inside a macro or its keep-out goes to the nearest free place, which is at the edge of the band or
  channel beside it. Each 16 um channel thereby gets its own column of four modules.
- The stage checks every site of every row against the reach and stops if one is out of it, so no later placement
  or repair can put a cell out of reach.

This gives 75 modules, 1,350 cells, of which 1,200 are logic cells and flops: 2.0% of the 60,700 standard cells
of the 1.1.1 layout, where 1% would need 38 modules. They take 179 um2 (0.27% of the core) and count in the
utilization, which rose from 54.1% to 54.3% at detailed placement (spares-1).

.. list-table::
   :header-rows: 1

   * - Region
     - Modules
   * - West band
     - 19
   * - Middle band
     - 10
   * - East band
     - 14
   * - North channels and gaps (layer 0, layers 0 and 1, layer 1, layer 1 and weights)
     - 4 each
   * - South channels (layer 2, layer 3)
     - 4 each
   * - South gap between the layer 2 and layer 3 pairs
     - 8

Two fixes set the mix and the count:

- The counter clear-on-read change takes about 25 to 30 gates and no flop: per counter one or two gates into its
  clear term, a shared read decode and a queue-full-next term of about five gates. On the release 1.2 layout the
  144 counter flops lie within 18.5 x 16.7 um of the west band. Four modules lie within 30 um of some of them
  (modules 38, 30, 23 and 31), and module 38 lies within 30 um of every counter's clear net, so the change takes
  module 38 and spills into the other three, 31 to 33 um from the middle of the counter logic (seventh design
  review).
- A fix of about 30 gates with 4 flops in the densest logic band needs three modules (14 logic cells and two flops
  each). The middle band is the densest, with 18,887 cells on 45% of its area against 28% in the east band. A cell
  there has 1 to 4 modules within 30 um (2.0 on average over 2,000 cells) and 4.1 within 45 um. Such a fix takes
  the modules within reach and its remaining gates from modules up to about 45 um away. Three modules within
  30 um of every cell would need about three times the count, which we do not spend for one case.

Spare flops
~~~~~~~~~~~

A spare flop's clock pin is held low through the module's TIELO, so the flop never switches, timing sees no clock
at it, and it is no sink of either tree. Spare flops are added after stitching, so they are on no chain; the
floorplan and scan shift checks leave cells named ``spare_`` out of their chain counts.

To use one, an ECO moves CLK from the tie net to the nearest leaf net of its domain's tree, which adds one sink to
that tree, and D to the new logic. SE and SI stay tied low, so the flop stays out of the chains and is loaded only
through its D pin.

Protection and check
~~~~~~~~~~~~~~~~~~~~

Every spare is FIRM, as the macros are, and under dont_touch, as is each module's tie net. Detailed placement
legalizes the other cells around the FIRM spares. Repair, hold repair, the tree builder and filler insertion leave
them as they are, and report the 75 tie nets of 41 pins as constant outputs that they leave unsplit. On spares-1
no spare had moved or changed its master or connections after routing and fill.

The floorplan check fails when a logic cell (not a filler, tap or spare) lies beyond 30 um of every module, naming
the cell and its distance, when spare logic cells and flops are fewer than 1% of the other standard cells, and when
a spare of the list is missing, has another master, place or orientation, is not fixed, or has anything but its
module's tie net on an input or any net on an output. CI runs it on the placed layout (``make check-floorplan``),
and sign-off runs the spare rules alone on the routed layout (``make check-spares``).

Metal-only ECO
--------------

Release 1.2.1 changes the counters to clear on read (PRBX interface, Counters) as a metal-only ECO on release
1.2's routed database. Release 1.2.2 carries that rule in its RTL and is laid out anew (Release 1.2.2), so the ECO's
files (``eco/``, with its make targets in ``eco/eco.mk`` and its configuration ``signoff/prbx_eco.toml``) are
outside the build. They run at commit dd53dff, which builds releases 1.2 and 1.2.1. The rest of this section
describes the ECO as it was made. Release 1.2's RTL, scripts and testbench stay as they are, so that make still builds its
database byte for byte. The change stands in ``eco/`` as patches to the RTL, the reference model and the
testbench, which make applies to a copy (``make eco-sources``), and the copy is synthesized with the release's own
script (``make eco-synth``).

The RTL change is small: the response queue says whether it will be full in the next cycle, which is exactly when a
response offered then is dropped, and the register block clears counter c in a cycle with
``(is_write || (is_read && !queue_full_next)) && counter_selected[c]``. Synthesis gives the counters no clock
gates (tools/synth.tcl), so a change of their update rule reaches their registers through D alone. With
``queue_full_next = queue_full_held && !rsp_tready``, where ``queue_full_held`` (the queue holds seven and the port
is held, or it holds six and takes a response) comes from registers, the clear term is::

    m = is_write | is_read & !queue_full_held | is_read & rsp_tready

Budget of the clear path
~~~~~~~~~~~~~~~~~~~~~~~~

rsp_tready is the late input: its budget is half the period, and on route-11 the release's worst path already
runs from it (rsp_tready into u_response.head, +25.3 ps). The table gives the budget at SS (func) on route-11 from
the inputs of sign-off's timing (budget-1: ``signoff run signoff/prbx.toml --only slack`` on release 1.2's build,
then ``make eco-budget BUDGET_RUN=...``, which reads that run's libraries, database, parasitics and constraints and
reports arrival, slack and required time at the pins of ``eco/budget_pins.txt``). Each counter's write clear is
formed in the base by one gate that takes the write decode (net3905, or its inverse _023234_) with the counter's
address select; the budget is the required time at that gate's write-decode pin less rsp_tready's arrival after
its port buffer (821.7 ps).

.. list-table:: Clear-path budget on route-11, SS func (budget-1)
   :header-rows: 1

   * - Counter
     - Base pins of the write clear
     - Required (ps)
     - Budget after the port buffer (ps)
   * - STROBE_DROPPED
     - _064138_/A (AND2x2, then an INVx1 with ten loads)
     - 914.5
     - 92.8
   * - STROBE_DROPPED, the INVx1's ten loads
     - _064159_/A and nine more
     - 1,026.4 to 1,129.6
     - 204.7 and more
   * - CPLANE_FULL
     - _064373_/A (AND2x2, then an INVx1 with 18 loads), remap10724/A2
     - 961.9, 1,020.5
     - 140.2
   * - UPLANE_UNALIGNED
     - _064454_/A
     - 981.5
     - 159.8
   * - RSP_DROPPED
     - _064198_/B, remap10533/A2
     - 985.5, 1,003.0
     - 163.8
   * - CPLANE_LATE
     - _064336_/A
     - 987.5
     - 165.8
   * - MALFORMED
     - _064258_/B, remap10622/A2
     - 993.2, 1,005.3
     - 171.5
   * - UPLANE_RANGE, UPLANE_NO_MATCH
     - _064551_/B, remap10628/A2; _064609_/B, remap10526/A2
     - 997.7 to 1,038.0
     - 176.0 and more
   * - UPLANE_WINDOW
     - _064493_/B, _064517_/A2, remap10726/A2
     - 1,009.7 to 1,084.5
     - 188.0 and more

The required time is the earlier of the two edges' (arrival + slack) at the pin. Spare delays with their wire and
load on the committed ECO layout at SS (eco-2 attempt 3, the same probe on its sign-off timing inputs): 1.9 ps of
wire from the port buffer to m38; the AO22x1 that forms m, driving six pins, 57.7 ps; the AOI21x1 that forms nm,
eight pins, 53.7 ps; the BUFx4 behind m, four pins, 47.6 ps; the OAI22x1 for STROBE_DROPPED, ten pins, 50.9 ps;
rsp_tready's port buffer is 5.9 ps slower under the two new pins and their wire. One x1 spare stage with its wire
thus takes 50 to 60 ps, and the path after the base gate stays as it was.

Structure
~~~~~~~~~

Two structures were weighed. (a) keeps the reviewed rule and makes rsp_tready the last input of one gate, with
everything else of the clear built from registers ahead of it (seventh review, E2). (b) decides the read's clear
into a spare flop beside prbx_response and clears a cycle later, which changes the rule, the model and the tests. The
budget leaves 140 ps or more for every write-clear pin but one, so (a) fits with one x1 stage, and it was chosen.
The exception is STROBE_DROPPED's AND2x2 pin (92.8 ps): its clear passes an AND2x2 and an INVx1 with ten loads in the
base, so the patch gives those ten loads !(m & select) from a gate of its own, whose budget is 204.7 ps.

The patch does not replace each counter's clear net with a new gate. It moves the write-decode pins of the
counters' own clear gates to two new nets, m and its inverse nm, so each base gate keeps combining the counter's
select with the clear term. rsp_tready enters the patch only at the AO22 that forms m and the AOI21 that forms nm;
is_read (from the parser's command registers), queue_full_held (from prbx_response's registers) and
``is_write | is_read & !queue_full_held`` are built ahead of them. The patch is written by hand on the spare cells
(``eco/clear_on_read.v``, which names each spare it uses and the base nets it reads), and the 26 base pins that it
takes over stand in a moves table beside it (``eco/clear_on_read.moves``, one ``CELL PIN NET`` a line, in the order of
the router's edits). The stage reads the table as data: a line that is not three names, an empty table or a
missing one fails it, and a ``reconnect`` comment left in the patch is refused, so that no comment acts as a
command.

.. list-table:: The patch's spare gates (eco-2 as committed in e100eb6)
   :header-rows: 1

   * - Module
     - Gates
     - What they form
   * - m30 (4.2, 92.7 um), beside prbx_response
     - NAND2x1 x2, NOR2x1 x2, AOI21x1, BUFx4
     - !queue_full_held from waiting_count, rsp_tvalid, accept and queue_full; the BUFx4 drives it 44 um to m38
   * - m38 (24.6, 115.4 um), between the parser's command registers and the counters
     - NAND2x1 x2, NOR2x1 x2, OAI21x1 (as a NAND2), AOI22x1 (as a NAND2), AO22x1 (g on both B pins),
       AOI21x1, BUFx4, OAI22x1 (as a NAND2)
     - is_read; ``is_write | is_read & !queue_full_held``; m and nm with rsp_tready last; a buffered copy of m for
       the four pins with the most budget; STROBE_DROPPED's !(m & select)

The patch uses no tie cell. A spare TIEHI stands in release 1.2's netlist with no connection, and the sign-off
command's goals count it as an added cell once it drives a net (signoff-10: cells_added 1), so the AO22 takes g on
both B pins (B1 & B2 = g) instead of g and a constant 1.

Sixteen gates in two modules, against about 25 counted by the seventh review (E3), which assumed one or two new
gates for each counter's clear net. Taking over the base's own clear gates leaves only the shared terms and the one
gate for STROBE_DROPPED, so the plan's count of 25 is replaced by 16. Modules 23 and 31, which E3 expected to need,
are not used.

Spares within reach
~~~~~~~~~~~~~~~~~~~

Every spare of the patch lies within 35 um of the cells that it drives and of the base cells that drive it; a net
longer than that is driven by a spare BUFx4 (limit 60 um). On the committed patch the farthest x1 gate is 27.5 um
from a driver (m38's AO22 from rsp_tready's port buffer) and 18.9 um from a load (m38's OAI22), and m30's BUFx4
drives 44.1 um.
A base net that the patch reads gains the wire to its spare, so the driver's reach counts too: in eco-1 the base
INVx2 rebuffer1253, which drives u_parser.vector_low[1] and u_weight_loader.ram_write_data[129], was joined to a
spare 90 um away, and its loads rose to 340 ps (signoff-9's four slew misses: spare_m23_nand2_1/B, u_parser.vector_low[1]/D,
u_weight_loader.ram_write_data[129]/D and rebuffer1253/Y). The stage now refuses a spare more than 35 um from a
driver.

Up to what length an x1 spare holds the 320 ps slew limit at SS: the Liberty tables
(``scripts/spare_reach.py 320 80``, 80 ps at the input, one x1 load, the platform's average wire capacitance of
0.173 fF/um and no wire resistance) give 129 um for AOI21x1 and 151 to 159 um for the other x1 types. signoff-9
saw 373.5 ps at the far end where an INVx2 with two loads gained a 90 um branch, against 312 um from the same
table for INVx2: routed wires detour and their resistance counts, so the table overstates the reach by three times
or more, and the plan keeps x1 spares, and the base drivers that the patch reads, to 35 um.

The stage
~~~~~~~~~

``make eco`` runs the stage (``scripts/eco_patch.py --structure eco/clear_on_read.v --moves
eco/clear_on_read.moves``) on the netlist of the routed
database and the patched netlist, by register name:

- Every compared point, a register's next state (through its clock gate, if it has one), a clock gate's enable, a
  macro input or an output, is simulated in both netlists on random values of the registers and inputs. Those that
  simulate alike are then proved alike by a SAT solver, so the changed points are exactly known (144: the nine
  counters' 16 bits). Random values almost never reach a counter read (a 24-bit command match), which is why the
  proof is needed.
- The patch is applied to the base netlist in memory. The stage refuses it if it reaches a point that is not a
  changed point, if a changed point is left out, or if the solver does not prove every point that it reaches equal
  to the patched synthesis; and if a spare is not a spare of the base of its type, or lies out of reach.
- The edits are applied to a copy of the released database: spare inputs move from their tie net to the new nets,
  and the base pins move to the patch's nets. Only the nets whose pins changed lose their wires, and they are
  routed again by incremental global routing and detailed routing. No cell is added, moved, sized or removed, and
  the stage stops if one is.
- ``make eco-stage-fail`` runs the stage on eight bad inputs made from the committed patch or moves table by sed (a
  pin moved to the wrong polarity, a pin outside the change, a counter left out, a spare beyond reach, a table line
  that is not three names, a table with no move, a missing table, and a move written as a ``reconnect`` comment in
  the patch) and passes only if each is refused for its reason; ``make signoff-eco`` runs it.

The stage's proof is part of choosing the patch. The check that the ECO's netlist equals the patched synthesis is
sign-off's equivalence item (prbx-eco), which reads the routed netlist; the project repeats it nowhere.

The ECO has its own sign-off configuration (``signoff/prbx_eco.toml``, prbx-eco) with the same locked limits, the
patched netlist as the synthesized netlist for equivalence, a [frozen] table whose start is release 1.2's routed
layout (placement, base layers, pins, pin order and outline kept; no routing layer, since each new connection to a
spare's M1 pin takes a new VIA12), and goals of no added, removed, moved or resized cell and at least one net
routed again. runs/eco-2.rst records the attempts.

Release 1.2.2
-------------

Release 1.2.2 is prbx laid out anew from RTL that holds release 1.2.1's counter rule and two mends. Floorplan,
grid, trees, spares, scan and flow settings are release 1.2's.

- SYMBOL advances on the core_clk edge at which the reader starts a drain: the reader's ``drain_start`` is its
  start term, not a register of it. With SYMBOL one edge late, the cycle after the start showed drain_running = 1
  with SYMBOL still at the drained position. In that cycle the gather refused a header for the position after it
  and closed that position's buffer half, which dropped the PRB being written, and the drained half stayed open.
  With both on one edge, the gather's window and ``half_open``, the section table's window and STATUS agree in every
  cycle. The reader loses its drain_start register.
- The parser reads all 16 byte enables of a packet's first beat. A first beat that was short but not last used to
  pass, since the enables were read on the last beat only.

The specification's twelve test cases keep release 1.2's counters, which reads do not clear. The four that fail
under the present rule (config, errors, review, reset_bf) run as ``NAME_clear``, written by the same model under
it. ``strobe_window`` and the end of ``errors_clear`` show the mends (the testbench's README).

Release 1.2.3
-------------

Release 1.2.3 is release 1.2.2's RTL with the crossing reset's two counters (Resets, Power-up), laid out anew by
release 1.2.2's flow with its floorplan, grid, trees, spares, scan and flow settings. The counters add 9 registers
(18,048). The test cases are release 1.2.2's.

Derivative prbx96
-----------------

The SoC's second radio-unit variant needs 96 sections per symbol, the top of the specification's range. We build it
as a second block, ``prbx96``, from the same sources: release 1.2.1's function with SECTIONS 96, the payload in the
kit's fakeregfile_128x64 (96 of its 128 words used), in an outline of its own. Ports, clocks, modes, budgets and every
other unit are release 1.2's. A derivative takes new base layers, so release 1.2.1's counter rule is in its RTL and
not an ECO.

One checkout, two blocks
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL holds both blocks. Built as it stands it is ``prbx`` of release 1.2.3, with release 1.2.1's counter rule.
The macro ``PRBX96`` renames the top to ``prbx96``, sets SECTIONS to 96 and puts the section table's payload in the
128-word regfile. Releases 1.2 and 1.2.1 build from commit dd53dff.

We chose a macro over a parameter or a wrapper for three reasons. A generate branch or an extra level of hierarchy
would rename prbx's instances and change its netlist, while code that a macro leaves out changes nothing. The views
must carry the cell name prbx96, so the top's name has to change too. And the locked testbench instantiates ``prbx``
with no parameters, so prbx96 is tested in a shell of that name.

- prbx96 has a sign-off root of its own, ``prbx96/``, whose links share rtl/, tb/, signoff/, constraints/ and the
  rest with the main root. Its ``tests/cases`` holds the 96-section cases, because the locked testbench reads its
  cases from ``tests/cases`` in the folder where it runs and prints the throughput figures only for the run named
  ``workload``. Its ``build`` is the main build folder's ``prbx96/``.
- The testbench instantiates the shell ``prbx`` (``tests/prbx96/prbx_shell.sv``), which holds prbx96 as
  ``u_prbx96`` and passes every port straight through. The design description names it as the instance under test.
- Synthesis and the flow take the top and the macros as settings (``DESIGN=prbx96``), and prbx96's builds go to
  ``build/prbx96``.

What grows
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - prbx (48)
     - prbx96
   * - Key flops (layer 2, slot 6, first and last symbol 4 + 4, section ID 12, valid, pending)
     - 1,440
     - 2,880
   * - Compared bits per lookup (20 equal, two 4-bit ranges)
     - 1,344
     - 2,688
   * - Entries behind each of the four key copies
     - 12
     - 24
   * - Hit vector, encode per quarter, index width
     - 48, 12 to 1, 6 bits
     - 96, 24 to 1, 7 bits
   * - Free-entry prefix levels, first and second free
     - 6
     - 7
   * - Insert queue, SECTIONS / 2 + 2 records (start, end, beam, entry)
     - 26 of 30 bits
     - 50 of 31 bits
   * - Payload regfile, address
     - fakeregfile_64x64, 6 bits
     - fakeregfile_128x64 (8.36 x 33.6 um), 7 bits
   * - Visibility of a stored record, SECTIONS / 2 + 8 cycles
     - 32
     - 56
   * - Registers at synthesis
     - 18,040
     - 20,304
   * - Cells at synthesis
     - 51,209
     - 60,619

The entry index was already 7 bits wide everywhere outside the table (``ENTRY_BITS``): the gather's descriptor, the
buffer word (bits 230:224) and the reader's section openings. No register, response or output field carries an
entry index or the table's size, and the ID register reads the same in both blocks, so software tells them apart by
the SoC's memory map.

The U-plane pipeline keeps its seven cycles from the header beat to the first PRB write (cycle 0 to 6 in U-plane
pipeline). The compare and the encode each keep their one cycle, so no stage is added and the gather's delay line is
unchanged.

Compare and allocation budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's sign-off (signoff-10, SS, func) had these margins in the section table, against 913 ps of the
period after uncertainty:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2
     - prbx96, estimated
   * - Compare: key copy (lookup_symbol_q, lookup_id_q) to hit_q
     - +164.0 ps
     - +120 ps
   * - Encode: hit_q to result_index_q and result_hit_q
     - +233.3 ps
     - +210 ps
   * - Allocation: entry_pending_q through the free-entry prefix to queue_entry_q
     - +164.4 ps
     - +80 ps
   * - Forwarding: forward_address_q to write_enable_q
     - +77.7 ps
     - +70 ps

Each key copy now drives 24 comparators instead of 12, which costs one more buffer stage (about 25 ps at SS), and
its quarter spans twice the flops, about 20 ps of wire. The compare itself per entry is unchanged. The encode gains
one level of its lowest-first select, about 20 ps. The allocation gains one level of its prefix and of the one-hot
index, about 20 ps each, and push_a and push_b now fan out to 50 queue slots instead of 26, one more buffer stage
of about 25 ps. The forwarding compare widens from 6 to 7 address bits. Every path keeps at least 70 ps at SS against
the 47 ps (5% of the period) that placement must leave, so the RTL keeps four key copies. If placement shows the
compare under 47 ps, the first fix is eight copies of the key, one for each 12 entries as in release 1.2, which
costs 25 flops a copy (valid, layer, slot, symbol and section ID) and a rework of the quartered encode and retire
registers.

Size and outline
~~~~~~~~~~~~~~~~

At the first synthesis prbx96 has 60,619 cells and 20,304 registers (35,363.7 um2 with macros), against the
specification's estimate of 60,000. Release 1.2 went from 51,209 cells at synthesis (the synthesis report's count;
sign-off's size item counts 51,199) to 62,154 routed instances (route-11), 21% more, so we expect about 73,000 routed instances for prbx96, well inside the specification's 120,000.

The outline is derived as release 1.2's was: from the first scan netlist's standard-cell area and the ten macros'
25,418 um2 (eight layer buffers and the weight table at 2,793 um2 each, the regfile at 281 um2), at 53% utilization
and 1.6:1, with the same 2.16 um margin. The scan netlist's standard cells take 11,802 um2 (9,946 um2 at synthesis),
so the core needs 70,226 um2, 335.2 x 209.5 um at 1.6:1. The north macros' pins, 60 nm below the core's top edge,
land on the M4 tracks (48 nm pitch, 0.27 um rows) only when the row count is 4 modulo 8, as release 1.2's 756 rows
are, so the core is 772 rows (208.440 um) by 336.906 um, 70,225 um2 at 1.616:1. The die is 341.226 x 212.760 um
(72,600 um2), which becomes prbx96's die-area goal at its RTL freeze.

Floorplan
~~~~~~~~~

The data flow is release 1.2's. The eight layer buffers stand as facing pairs in the north and south rows with the
weight table in the north row, the west band holds the parser, the section table, the payload regfile, the
registers and the responses, and the east band the bf_clk domain. The section table's growth (1,440 more key flops, the
larger queue and the comparators, about 1,760 um2 once scan flops are counted) goes into the west band, which
widens by the core's added width from 64 to 74.4 um, and the regfile (33.6 um tall) stands in it beside the table's
band as in release 1.2. A first placement with the band left at 64 um gave the compare +175.4 ps and a parser path
+95.0 ps; the wider band gave +208.9 and +148.6 ps.

The 128x64 regfile ends its M4 supply stripes 24 nm from its west pins, where the 64x64 leaves 72 nm. Its pin column
must therefore stand where release 1.2's does against the M5 straps (the same place modulo their 5.4 um pitch): 0.378
um off that place the router left 360 shorts and spacing faults at the pins (prbx96-route-1), and at it none. The
floorplan keeps that place for both blocks. Pin sides and the
clock entries are unchanged.

Spares and chains
~~~~~~~~~~~~~~~~~

Spare modules stand on the same checkerboard with the same 30 um reach. Release 1.2's 25 um step would give the
larger core the same 75 modules, about 1.6% of the expected routed instances, so prbx96 takes a 23 um step: 88
modules, 1,408 logic cells and flops, 2.1% of the placed cells, with every logic cell within 21.9 um of a spare. The 16 scan chains (14 core, 2 bf) are balanced within each domain as in release
1.2. The added flops are all in the core domain, so the core chains grow to 1,348 or 1,349 flops (the bf chains hold 711
or 712), well under the 2,048 that the testbench's chain probe measures.

Power
~~~~~

On release 1.2's routed layout the sign-off workload drew 44.82 mW (signoff-10): 21.23 mW in the macros, 9.39 mW in
registers, 9.49 mW in the clock tree and 4.71 mW in combinational logic. The section table's own cells drew 1.36 mW.
For prbx96 the registers and the clock tree grow with the register count (20,304 / 18,040, +1.18 and +1.19 mW), the
regfile takes 0.4 mW more (0.8 against 0.4 mW in the specification's macro figures), and the section table's
combinational half doubles (+0.68 mW). That gives 48.27 mW in all and 21.25 mW in registers and clock tree. The goals
in prbx96's configuration add 3% for the estimate: 49.7 mW and 21.9 mW. Both rest on the macros' estimated figures.
