PRBX integration
================

PRBX is a hard block of 330.804 x 208.440 um with its own power grid up to M7, ten SRAM macros and two clock
controllers, one beside each functional clock pin. The SoC places four instances of it. Each instance takes the
fronthaul on its west edge, drives the beamformer on its east edge, and has its clocks, resets, symbol strobe and
test pins on its south edge. The SoC routes over it on M8 and M9 and brings its supply down to the block's M7
straps.

Figures below come from the runs named with them, recorded in runs/. The final layout is route-9 (release 1.1.1),
built by the flow at commit fd46f2f. views-6 is ``make views`` on that layout, read back with the arguments of
``make views-check``, and both ran within the layout's sign-off run (signoff-7). The clock trees, the timing of
scan_en's fall, the IR drop and the sign-off extraction below are therefore signoff-7's on route-9.

Releases 1.2 and 1.2.1
----------------------

Release 1.2 adds 75 spare-cell modules to the base layers (PRBX plan, Spare cells) and gives the counters no clock
gates. Its ports, pins, outline, supply and modes are those of release 1.1.1. Release 1.2.1 is a metal-only ECO on
release 1.2's layout (PRBX plan, Metal-only ECO): the same cells in the same places, with spares connected and the
touched nets routed again, so an SoC that has placed 1.2 takes 1.2.1 without a change to its floorplan.

Software sees one change in 1.2.1. A read of any of the nine counters (UPLANE_NO_MATCH to STROBE_DROPPED) returns
the count and clears it, unless the response is dropped because the response queue is full, and a write still
clears it. Every counted event is then returned by exactly one read response, so a driver reads a counter and adds
the value to its own total, and no longer writes the counter after reading it. On releases 1.0 to 1.2 a read
leaves the count in place and a write clears it (PRBX interface, Counters). A driver that must serve both can
tell them apart only by the release, since the ID register is the same.

Release 1.2.1's hand-off views are written from the ECO's layout (``build/eco/views``, written and read back by
``make signoff-eco`` in signoff-11) and replace 1.2's: the LEF, the netlists and the SPEF carry the 16 spare cells
that the ECO connects (modules m38 and m30) and the 35 nets that it routed again, and the timing models carry its
timing. Its ports, pins, outline, supply, modes and constraints are release 1.2's, so the SoC's constraints and
floorplan stay as they are. At the ports, one arc changes materially: rsp_tready now also reaches the counters
through two spare gates, and its worst setup slack inside the block at SS falls from +25.3 ps (1.2) to +13.6 ps
(1.2.1, signoff-11), still against the same input budget of half the period; its pin and its port buffer are
unchanged, the buffer driving two more pins and about 26 um more wire.

Release 1.2.2
-------------

Release 1.2.2 is a new layout (route-12) of RTL with release 1.2.1's counter rule and two mends (PRBX plan,
Release 1.2.2). Its ports, pins, outline, supply, modes, constraints and spare modules are release 1.2's, so the
SoC's floorplan and constraints stay as they are, but it takes new base layers and every hand-off view is replaced
(``build/views``, written and read back by ``make signoff`` in signoff-13). Software sees the counter rule of 1.2.1.
At the ports two things change. A strobe now takes effect one core_clk cycle sooner (PRBX interface, Symbols and
drains), and U-plane for the position after the drained one is accepted in
every cycle around the strobe. A packet whose first beat is not full, which no source may send, is now dropped and
counted in MALFORMED instead of being processed.

Release 1.2.3
-------------

Release 1.2.3 is release 1.2.2's RTL with two counters in the crossing reset, laid out anew (route-13) by the same
flow, with the same ports, pins, outline, supply, modes, constraints and spare modules. Every hand-off view is
replaced (``build/views``, written and read back by ``make signoff``). The counters let the crossing leave a
power-up of the interface's minimum length in a known state in four-state simulation (PRBX plan, Resets). At the
ports the crossing stays in reset, with STATUS[1] = 1, for 16 more core_clk cycles after a core reset of 12 cycles
or more, and for at least 8 more bf_clk cycles after a bf reset (PRBX interface, Resets). Strobes are accepted
again within the interface's bounds, so the SoC's reset sequence needs no change.

The figures in the rest of these notes are release 1.1.1's (route-9, signoff-7). The README gives the sign-off
figures of releases 1.2 to 1.2.3 beside them.

Derivative prbx96
-----------------

prbx96 is a second block for a radio unit that needs 96 sections per symbol. It is release 1.2.1's function with a
96-entry section table (PRBX interface, Derivative prbx96), built from the same sources, and it differs from prbx at
the SoC as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - prbx (1.2 to 1.2.3)
     - prbx96
   * - Cell name of the views (GDS, LEF, netlist, Liberty, SPEF)
     - prbx
     - prbx96
   * - Die
     - 330.804 x 208.440 um
     - 341.226 x 212.760 um
   * - Macros
     - eight fakeram7_256x256 layer buffers, the weight table, fakeregfile_64x64
     - the same with fakeregfile_128x64
   * - Section-table entries, counter rule
     - 48; counters cleared by a write (1.2), or also by a read (1.2.1 to 1.2.3)
     - 96; counters cleared by a write or a read
   * - Pin names, widths, sides and order
     - as listed below
     - the same, spread along the longer edges

Clocks, resets, test modes, port budgets, the supply straps and the keep-out rules are prbx's, so the SoC's
constraints for prbx apply to prbx96 with the cell name changed. The views of prbx96 are written by the same flow
(``make prbx96-views``) into build/prbx96 and carry its own cell name, so both blocks can stand in one library.
Its layout is not signed off yet; its figures and what remains open are in the README.

Outline and pins
----------------

The die is 330.804 x 208.440 um. The core lies 2.16 um inside every edge, so no cell stands in that margin.
Pins are 24 nm wide and reach 84 nm into the die from its edge (views-6, prbx.lef against the final DEF).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span along the edge (um)
   * - west (x = 0)
     - M4
     - fh_tdata, fh_tkeep, fh_tlast, fh_tvalid, rsp_t* (221 pins)
     - y 110.1 to 144.0
   * - east (x = 330.804)
     - M4
     - iq_t*, bw_t* (652 pins)
     - y 82.8 to 202.1
   * - south (y = 0)
     - M5
     - core_clk (x 181.4), scan_clk (183.4), bf_clk (324.8), core_rst_n (177.0), bf_rst_n (210.1), sym_strobe
       (300.7), test_mode, scan_en, scan_in[15:0], scan_out[15:0]
     - x 152.8 to 324.8
   * - north
     -
     - none
     -

The north edge has no pin. The place of every pin is in prbx.lef.

Keep-outs and routing over the block
------------------------------------

The abstract blocks M1 to M7 where the block's own wiring lies, so the SoC router sees the block as routed. M1 and
M2 are blocked over nearly the whole die, while M3 to M7 keep free tracks between the block's wires. We ask the SoC to
route over the block on M8 and M9 only, because the free tracks on M3 to M7 follow this layout and change with
every new routing of the block.

.. list-table:: Blocked share of the die in prbx.lef (views-6)
   :header-rows: 1

   * - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - 90.9%
     - 92.8%
     - 68.4%
     - 74.5%
     - 35.7%
     - 57.5%
     - 31.7%

No keep-out around the die is needed by the block itself. The SoC's wires reach the west and east pins on M4 and the
south pins on M5, so the channels beside those edges must leave room for them.

Supply
------

VDD and VSS are pins on M7 only. Each is a set of vertical straps, 0.544 um wide, on a 10.8 um pitch, from y = 2.151
to 206.289 um: 30 VDD straps from x = 4.976 um and 31 VSS straps from x = 3.888 um. The SoC must provide M8 and M9
straps over the block that cross every one of them, with V7 vias at each crossing, and feed them from its bumps.

The specification allows 3% static drop per rail. In signoff-7 (route-9) every M7 strap was taken as an ideal source
over its whole length, and the block alone dropped 0.90% (6.3 mV of 0.7 V) at 44.4 mW. That leaves 2.10% (14.7 mV)
for the SoC, from its bumps through M9 and M8 down to the M7 straps, and the M7 strap length between two M8 straps
counts against the SoC's share. The platform's M8 and M9 carry no resistance, so the SoC's own drop analysis must
give them one.

Clocks
------

Every SDC defines its clocks on the block's pins and the block creates no generated clock. Each functional clock
enters its own clock controller beside its pin. In every mode it passes the controller's pulse gate and then its
output mux, which is the root of that domain's tree. The same mux passes scan_clk in shift.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
     - Uncertainty (setup, hold)
   * - core_clk
     - the SoC's fronthaul clock, south pin
     - 941.176 ps (1.0625 GHz)
     - func, capture
     - 28.24 ps, 8 ps
   * - bf_clk
     - the beamformer's clock, south-east pin
     - 2,034.505 ps (491.52 MHz)
     - func, capture
     - 61.04 ps, 8 ps
   * - scan_clk
     - the test controller, south pin
     - 10 ns (100 MHz)
     - shift
     - 300 ps, 8 ps

core_clk and bf_clk are asynchronous to each other, and the block bounds every path between them by one core_clk
period. The port budgets count from the mean clock arrival at the block's registers, so the SoC's own registers
that talk to the block should be clocked at that arrival.

.. list-table:: Mean clock arrival from the pin, ps (views-6, prbx_MODE_clocks.txt)
   :header-rows: 1

   * - Mode
     - Clock
     - SS
     - FF
   * - func
     - core_clk
     - 271.3
     - 181.3
   * - func
     - bf_clk
     - 207.2
     - 138.3
   * - capture
     - core_clk
     - 271.3
     - 181.3
   * - capture
     - bf_clk
     - 207.2
     - 138.3
   * - shift
     - scan_clk
     - 257.9
     - 173.4

Capture takes the same clock path as func, so its arrivals are those of func.

The specification allows each domain 350 ps of insertion delay and 80 ps of skew, measured at SS from the clock pin
through the controller. The table below is the project's clock report on route-9 with the sign-off parasitics of
signoff-7, which times func, capture and shift. On the release 1.1 layout (route-5) the same report (signoff-4) read
core_clk 344.3 ps in func and capture and 330.3 ps in shift with 68.7 ps of skew, and bf_clk 228.2 and 289.1 ps.

.. list-table:: Insertion delay and skew at SS, ps (route-9, signoff-7 parasitics)
   :header-rows: 1

   * - Mode
     - core_clk insertion
     - core_clk skew
     - bf_clk insertion
     - bf_clk skew
   * - func
     - 318.4
     - 75.7
     - 237.7
     - 23.9
   * - capture
     - 318.4
     - 75.7
     - 237.7
     - 23.9
   * - shift
     - 303.6
     - 75.7
     - 273.5
     - 13.5

Both domains are inside both limits in every mode, and in shift the two trees together have 75.7 ps of skew. About
3 ps of each insertion is the pin's modelled driver and its wire (3.0 ps at core_clk and scan_clk, 2.9 ps at
bf_clk), which the SoC's own driver replaces.

Test mode and the clock controllers
-----------------------------------

test_mode is static: 1 for the whole test, 0 in functional operation. scan_clk runs only in shift, with scan_en
at 1. A capture goes as follows:

#. The last shift edge of scan_clk is followed by scan_clk held low.
#. scan_en falls, with both functional clocks running.
#. Each controller samples the fall on its own functional clock and passes exactly two full pulses of it. The
   two domains' pulses are not aligned with each other.
#. scan_en rises again only after both domains' pulses, while scan_clk is low, and shift resumes.

The SoC's test controller and the test patterns must keep these rules:

- test_mode changes only while both functional clocks are stopped or both domains are in reset. It reaches the
  pulse gates' enables, and the block times it only as a static input.
- scan_en is 0 whenever test_mode is 0, because it drives the scan enable of every flop and the functional
  constraints hold it at 0.
- scan_en changes only while scan_clk is low, and has no glitch.
- A functional clock that stops in test mode stops low. One held high keeps its controller's control clock
  high, and no scan_clk edge then reaches the controller's control flops.
- scan_en stays low for at least 15 ns after its fall, and scan_clk's first rise after scan_en rises comes at
  least 5 ns later.
- Test generation loads the controllers' ten control flops with 0 in every pattern. They unload as 1, 1, 1, 0, 0
  in each controller (synchronizer stages 1 and 2, capture_seen, pulse_enable[0] and pulse_enable[1]), which test
  generation may expect or mask.
- Test generation treats the ten macros as black boxes and their read data as unknown in capture. Each macro clock
  passes a clock gate of its own that scan_en opens in shift, so the macros are read and written at random while
  shifting and hold the last word read afterwards.
- Memory test or debug access added at the SoC must drive the wrappers' access signals (ce and the regfile's read
  and write enables). A macro is clocked only in a cycle with an access or with scan_en high, so forcing its pins
  alone gets no clock edge.

The 15 ns comes from the controller's sequence (PRBX plan, Clocks, resets and modes). The second pulse of a bf_clk
capture ends no later than the control select's fall plus 5.5 bf_clk periods, which is 11.6 ns after scan_en's
fall at SS, and the controller's last edge reaches its control flops by about 10.8 ns. A test controller that moves
scan_en on scan_clk meets it with two scan_clk periods at 100 MHz. The bound is derived and is not timed as a path.

The control flops are loaded with their idle state, 0. Their clock merges two gated legs, scan_clk and the source
clock, and each leg passes only whole pulses of its own clock. The source leg's gate, whose latch is open while
the source clock is low, samples the asynchronous select, so the leg opens and closes only between pulses, and in
test mode it closes once the two pulses are counted out. In releases 1.0 and 1.1 the control clock was a mux switched while the source clock
ran, and a runt on it could leave the controller unknown (occ-sweep-1).

In func the constraints time test_mode as an input with half a period of each pulse gate's own clock (470.588 ps on
core_clk, 1,017.253 ps on bf_clk). Its paths from one domain's budget to the other domain's gate are bounded by one
bf_clk period from the pin instead, because test_mode changes only under the first rule above.

Inside the block, scan_en's fall is timed from its pin to every scan enable pin. The scan flops must see it before
the first capture edge. Each controller's five control flops must see it before the first source edge reaches
them. These ten flops take scan_en from a buffer of their own beside the scan_en port buffer. On route-1 the
control flops took scan_en from the scan enable tree and missed by 215.3 ps (core_clk) and 38.2 ps (bf_clk) at SS,
and their own buffer closed that.

signoff-7's clock report times scan_en's fall on route-9 with the sign-off parasitics at SS and FF. The slack is the
worst of each controller's five control flops, and the other two columns count from scan_en's fall at the pin.

.. list-table:: scan_en's fall, ps (route-9, signoff-7)
   :header-rows: 1

   * - Corner
     - Controller
     - Slack at the control flops
     - Control select falls
     - First capture edge, no sooner than
   * - SS
     - core
     - +347.7
     - 350.0
     - 3,147.9
   * - SS
     - bf
     - +305.4
     - 449.4
     - 6,526.8
   * - FF
     - core
     - +173.4
     - 162.4
     - 2,970.8
   * - FF
     - bf
     - +128.3
     - 224.0
     - 6,311.9

Resets
------

core_rst_n and bf_rst_n are active low, asserted and released asynchronously, and act through a two-flop
synchronizer in their own domain. The rules below are those of the PRBX interface note, section Resets.

.. list-table::
   :header-rows: 1

   * - Case
     - Requirement or effect
   * - either reset
     - held low for at least 4 cycles of its own clock, with both clocks running; takes effect 2 to 3 cycles after
       the pin falls and ends 2 to 3 cycles after it rises
   * - power-up
     - both resets asserted together, and core_rst_n held for at least 16 core_clk cycles
   * - core reset alone
     - rsp_tvalid falls by the fourth core_clk edge after core_rst_n falls; fronthaul beats are dropped during the
       reset and, after it, up to and including the first beat with fh_tlast = 1, so the sender sends a short
       dummy packet first; a running drain is abandoned and SYMBOL must be written again
   * - bf reset alone
     - iq_tvalid and bw_tvalid are 0 for as long as it lasts; strobes are dropped until the crossing leaves reset,
       and SYMBOL must be written again
   * - after a reset
     - strobes are accepted again within 24 bf_clk cycles after bf_rst_n rises, and 24 bf_clk plus 24 core_clk
       cycles after core_rst_n rises

Either reset also resets the crossing between the domains. An IQ or bw transfer whose tvalid is already 1 when a
core reset reaches the crossing completes its handshake, and no further transfer is offered until a new drain. The
ready inputs are ignored while their domain is in reset. In the SDCs each reset pin is bounded by one period of its
domain's clock in func and capture and by 5 ns in shift, with no hold check.

Port budgets
------------

The budgets are the SDCs' input and output delays, taken from the mean clock arrival at the registers (the
``-reference_pin`` of the SDC, a register whose arrival is nearest the mean at SS and FF alike) unless the table
says the pin. An input budget is the time after the SoC's clock edge by which the data must have arrived at the
block's pin, and an output budget is the time that the SoC needs after the pin before its next edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Max (ps)
     - Min (ps)
     - Counts from
   * - fh_t*, rsp_tready (in)
     - core_clk
     - 471
     - 0
     - mean arrival
   * - rsp_t* (out)
     - core_clk
     - 424
     - 0
     - mean arrival
   * - iq_tready, bw_tready (in)
     - bf_clk
     - 1,323
     - 0
     - mean arrival
   * - iq_t*, bw_t* (out)
     - bf_clk
     - 1,323
     - 0
     - the bf_clk pin
   * - sym_strobe (in)
     - bf_clk
     - 916
     - 0
     - mean arrival
   * - scan_in, scan_out [13:0]
     - core_clk
     - 470.588
     - 0
     - mean arrival
   * - scan_in, scan_out [15:14]
     - bf_clk
     - 1,017.253
     - 0
     - mean arrival

These hold in func and capture (test_mode at 0 in func and 1 in capture, scan_en at 0 in both), where scan_clk takes
470.588 ps on core_clk as an idle input. In shift every input, the functional clock pins included, and every output
takes 5,000 ps (max) and 0 (min) on scan_clk from its mean arrival, with test_mode held at 1. scan_en is one of
these inputs in shift, because it is timed to every scan enable pin. The beamformer samples the east outputs against
its bf_clk pin, so the block's bf tree is part of their budget. Every output port carries a load of 10 fF, the east
outputs 20 fF, and every input is driven by BUFx2_ASAP7_75t_R (the clocks by BUFx4).

For timing against the pins, the block's own timing with zero delay at the pin in views-6 is given below, as the
worst of the ports that the check samples and with the clock uncertainty included.

.. list-table:: func, from the clock pin, ps (views-6, block with parasitics)
   :header-rows: 1

   * - Ports
     - SS
     - FF
   * - west inputs: setup before the edge, hold after it
     - 107.8, 185.4
     - 36.1, 148.6
   * - rsp outputs: clock-to-output, max and min
     - 542.4, 361.1
     - 324.1, 219.6
   * - east outputs: clock-to-output, max and min
     - 526.9, 329.5
     - 319.0, 190.8
   * - ready inputs: setup, hold
     - 343.5, 84.7
     - 196.0, 87.0
   * - sym_strobe: setup, hold
     - 60.2, 105.1
     - 25.0, 96.7

On route-9 capture takes the same clock path as func, and the block gives the same figures in capture (views-6).

Views
-----

``make views`` writes every view from the final routed database into build/views, and ``make views-check`` reads
them back: the abstract against the DEF, each SDC on the netlist and against the project's SDC as the timer reads
both, and each model against the block. views-6 took 3 min 1 s on eight cores, and its read-back 1 min 23 s. The
largest peak that the timer reported in any of its sessions was 1,065 MB.

.. list-table::
   :header-rows: 1

   * - View
     - Step
     - Modes and corners
   * - prbx.lef
     - floorplan, placement and routing of the SoC
     - all
   * - prbx.gds (the flow's merged GDS with fill; the SRAMs stay black boxes)
     - GDS merge, DRC, LVS
     - all
   * - prbx.v, without taps and fillers
     - simulation, equivalence, flat timing with the SPEF
     - all
   * - prbx_physical.v, with taps and fillers
     - instance counts and physical checks against the layout
     - all
   * - prbx_lvs.v, with supply connections
     - LVS of the SoC
     - all
   * - prbx_SS.spef, prbx_FF.spef
     - flat timing of the block in the SoC
     - SS for setup, FF for hold
   * - prbx_func.sdc, prbx_capture.sdc, prbx_shift.sdc
     - flat timing of the block; each sources nothing and keeps each exception's reason
     - one a mode
   * - prbx_MODE_SS.lib, prbx_MODE_FF.lib (six)
     - SoC timing with the block as one cell
     - SS for setup, FF for hold, one a mode
   * - prbx_MODE_clocks.txt
     - balancing the SoC's clock tree to the block's mean arrival
     - SS and FF, one a mode

The SPEF comes from the flow's extraction of the routed database with the platform's RC rules (rcx_patterns.rules)
and via resistances (setRC.tcl). It covers 63,122 nets with 114.8 pF in views-6. The rules hold one model, so the SS
and FF files are the same extraction. Each model was written in a session of its own with one corner's libraries,
the SPEF, and the mode's SDC without its driving cells, because the model would count a driving cell into every arc.

The models carry the block's 5% derate (10% on the SRAMs) in their setup and hold checks. Their clock-to-output arcs
are nominal and take the derate that the SoC sets on the instance, as the block's own timing does. With the SoC's 5%
derate on the instance, each model was within 0.8 ps of the block's own slack on every sampled port (fronthaul,
responses, IQ and weight outputs, ready inputs, strobe) in every mode and corner, against a tolerance of 10 ps
(views-6). The largest deviation was rsp_tdata[0]'s hold at SS in every mode, and every FF model was within
0.5 ps. The timer leaves out exceptions with -through or -to when it writes a model. The block's crossing bounds are
such exceptions. They lie between the two clocks' registers, and the sampled ports matched without them. The ten
outputs that are always 1 (rsp_tkeep, rsp_tlast and bw_tlast) have no arc in any model.

Caveats
-------

- The SRAM macros have only a typical timing view, which stands in at SS and FF. Every figure through a macro,
  insertion delays and the timing of the registers beside them included, is an estimate.
- The flow's extraction gave 7.5% more total capacitance than the sign-off extraction on route-9 (114.8 pF in
  views-6 against 106.8 pF in signoff-7). The views' delays are therefore somewhat longer than the sign-off's, which
  is pessimistic for setup and optimistic for hold. Hold at the SoC's ports should keep a margin for it.
