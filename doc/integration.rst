PRBX integration
================

PRBX is a hard block of 330.804 x 208.440 um with its own power grid up to M7, ten SRAM macros and two clock
controllers, one beside each functional clock pin. The SoC places four instances of it. Each instance takes the
fronthaul on its west edge, drives the beamformer on its east edge, and has its clocks, resets, symbol strobe and
test pins on its south edge. The SoC routes over it on M8 and M9 and brings its supply down to the block's M7
straps.

Figures below come from the runs named with them, recorded in runs/. The final layout is route-3 (commit 1f75540),
built again at commit f96f09f, which only renames the clock controllers' two scan enable buffers. views-2 is
``make views views-check`` on that layout, and clock-report-2 is ``make clock-report`` on route-3 with the SS and FF
parasitics that ``make views`` extracts from it. The whole sign-off run of the final layout had not finished when
this note was written, so the sign-off figures (IR drop, the extraction comparison) are still those of signoff-1 on
route-1.

Outline and pins
----------------

The die is 330.804 x 208.440 um. The core lies 2.16 um inside every edge, so no cell stands in that margin.
Pins are 24 nm wide and reach 84 nm into the die from its edge (views-2, prbx.lef against the final DEF).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span along the edge (um)
   * - west (x = 0)
     - M4
     - fh_tdata, fh_tkeep, fh_tlast, fh_tvalid, rsp_t* (221 pins)
     - y 110.2 to 142.5
   * - east (x = 330.804)
     - M4
     - iq_t*, bw_t* (652 pins)
     - y 83.2 to 202.6
   * - south (y = 0)
     - M5
     - core_clk (x 181.4), scan_clk (183.4), bf_clk (324.8), core_rst_n (153.0), bf_rst_n (210.1), sym_strobe
       (300.7), test_mode, scan_en, scan_in[15:0], scan_out[15:0]
     - x 152.7 to 324.8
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

.. list-table:: Blocked share of the die in prbx.lef (views-2)
   :header-rows: 1

   * - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - 90.9%
     - 92.5%
     - 68.3%
     - 74.5%
     - 35.0%
     - 56.8%
     - 30.6%

No keep-out around the die is needed by the block itself. The SoC's wires reach the west and east pins on M4 and the
south pins on M5, so the channels beside those edges must leave room for them.

Supply
------

VDD and VSS are pins on M7 only. Each is a set of vertical straps, 0.544 um wide, on a 10.8 um pitch, from y = 2.151
to 206.289 um: 30 VDD straps from x = 4.976 um and 31 VSS straps from x = 3.888 um. The SoC must provide M8 and M9
straps over the block that cross every one of them, with V7 vias at each crossing, and feed them from its bumps.

The specification allows 3% static drop per rail. In signoff-1 (route-1) every M7 strap was taken as an ideal source
over its whole length, and the block alone dropped 2.07% (14.5 mV of 0.7 V) at 77.4 mW. The final layout has the
same grid, and its own drop will come from its sign-off run. That leaves 0.93% (6.5 mV) for the
SoC, from its bumps through M9 and M8 down to the M7 straps, and the M7 strap length between two M8 straps counts
against the SoC's share. The platform's M8 and M9 carry no resistance, so the SoC's own drop analysis must give them
one.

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

.. list-table:: Mean clock arrival from the pin, ps (views-2, prbx_MODE_clocks.txt)
   :header-rows: 1

   * - Mode
     - Clock
     - SS
     - FF
   * - func
     - core_clk
     - 277.6
     - 185.4
   * - func
     - bf_clk
     - 180.4
     - 119.6
   * - capture
     - core_clk
     - 314.1
     - 207.1
   * - capture
     - bf_clk
     - 216.3
     - 141.1
   * - shift
     - scan_clk
     - 310.7
     - 202.0

The specification allows each domain 350 ps of insertion delay and 80 ps of skew, measured at SS from the clock pin
through the controller. clock-report-2 read them on the flow's parasitics:

.. list-table:: Insertion delay and skew at SS, ps (clock-report-2)
   :header-rows: 1

   * - Mode
     - core_clk insertion
     - core_clk skew
     - bf_clk insertion
     - bf_clk skew
   * - func
     - 331.7
     - 81.2
     - 207.3
     - 15.3
   * - capture
     - 367.6
     - 75.4
     - 242.9
     - 35.8
   * - shift
     - 363.0
     - 75.4
     - 322.2
     - 17.4

core_clk misses the insertion delay in capture and shift, where its path on route-3 passes the controller's pulse
gate and a test mux as well as the output mux. The test mux has since been removed from the controller and the
pulse gate is now in the func path as well, so these figures predate the current controller. The func skew of
core_clk is 1.2 ps over 80 ps on these parasitics, which carry about 7.6% more capacitance than the sign-off
extraction (route-1). Both are open until the sign-off parasitics of the final layout are read. bf_clk is inside
both limits in every mode.

Test mode and the clock controllers
-----------------------------------

test_mode is static: 1 for the whole test, 0 in functional operation. scan_clk runs only in shift, with scan_en
at 1. A capture goes as follows:

#. The last shift edge of scan_clk is followed by scan_clk held low.
#. scan_en falls, with both functional clocks running.
#. Each controller synchronizes the fall in its own domain and passes exactly two full pulses of its functional
   clock. The two domains' pulses are not aligned with each other.
#. scan_en rises again only after both domains' pulses, and shift resumes.

The block sets the least spacing between scan_en's fall and the first capture pulse itself. In clock-report-2 the
first capture edge left the core_clk pin no sooner than 2,715.1 ps (SS) and 2,517.4 ps (FF) after scan_en fell at
its pin, and the bf_clk pin no sooner than 5,472.8 ps and 5,280.2 ps. We derive from the controller's sequence
(PRBX plan, Clocks, resets and modes) that both pulses are over within six source periods of the fall, so scan_en
must stay low for at least six bf_clk periods (12.2 ns). That bound is derived and was not timed.

Inside the block, scan_en's fall is timed from its pin to every scan enable pin. The scan flops must see it before
the first capture edge. Each controller's five control flops must see it before their control mux switches to the
source clock, which happens 391.5 ps (core_clk) and 416.5 ps (bf_clk) after the fall at SS, and 181.3 ps and
211.2 ps at FF. These ten flops take scan_en from a buffer of their own beside the scan_en port buffer.

.. list-table:: Slack of scan_en's fall, ps (clock-report-2)
   :header-rows: 1

   * - Scan enable pins
     - core_clk, SS
     - bf_clk, SS
     - core_clk, FF
     - bf_clk, FF
   * - scan flops, against the first capture edge
     - +1,821.9
     - +4,593.0
     - +2,077.6
     - +4,830.7
   * - control flops, against the control mux switch
     - +423.1
     - +320.9
     - +192.4
     - +124.6

At SS the fall reaches the last core_clk scan flop 1,053.1 ps after the pin and the core_clk control flops after
140.1 ps. On route-1 the control flops took scan_en from the scan enable tree and missed by 215.3 ps (core_clk) and
38.2 ps (bf_clk) at SS. Their own buffer closed that.

clock-report-2 ran before the two buffers were renamed. The buffer then had its net's name, so the timer could not
attach those two nets' wire. Timed again on the renamed layout with the views-2 parasitics, the control flops' slack
is +420.1 and +318.3 ps at SS and +189.5 and +122.6 ps at FF, 2 to 3 ps below the table.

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

These hold in func and capture (test_mode at 0 in func and 1 in capture, scan_en at 0 in both), where scan_clk
takes 470.588 ps on core_clk as an idle input. In shift every input, the functional clock pins included, and every
output takes 5,000 ps (max) and 0 (min) on scan_clk from its mean arrival, with test_mode and scan_en held at 1. The beamformer samples the east outputs against its bf_clk pin, so the block's bf
tree is part of their budget. Every output port carries a load of 10 fF, the east outputs 20 fF, and every input is
driven by BUFx2_ASAP7_75t_R (the clocks by BUFx4).

For timing against the pins, the block's own timing with zero delay at the pin in views-2 is given below, as the
worst of the ports that the check samples and with the clock uncertainty included.

.. list-table:: func, from the clock pin, ps (views-2, block with parasitics)
   :header-rows: 1

   * - Ports
     - SS
     - FF
   * - west inputs: setup before the edge, hold after it
     - 113.0, 166.7
     - 36.1, 140.7
   * - rsp outputs: clock-to-output, max and min
     - 566.7, 393.5
     - 339.5, 237.9
   * - east outputs: clock-to-output, max and min
     - 561.5, 337.8
     - 327.4, 190.8
   * - ready inputs: setup, hold
     - 315.3, 103.1
     - 177.4, 89.9
   * - sym_strobe: setup, hold
     - 40.2, 101.7
     - 28.2, 86.0

On route-3 capture adds the pulse gate and the test mux to the functional tree, which moves these figures by 18 to
42 ps. The current controller passes the same gate and mux in func and capture.

Views
-----

``make views`` writes every view from the final routed database into build/views, in 2 min 1 s with two threads in
views-2, and no session needed more than 1.07 GB. ``make views-check`` reads them back in 71 s: the abstract against the
DEF, each SDC on the netlist and against the project's SDC as the timer reads both, and each model against the
block.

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

The SPEF comes from the flow's extraction of the routed database with the platform's RC rules
(rcx_patterns.rules) and via resistances (setRC.tcl). It covers 65,091 nets with 113.1 pF in views-2. The rules hold
one model, so the SS and FF files are the same extraction. Each model was written in a session of its own with one corner's libraries, the SPEF, and the mode's SDC
without its driving cells, because the model would count a driving cell into every arc.

The models carry the block's 5% derate (10% on the SRAMs) in their setup and hold checks. Their clock-to-output
arcs are nominal and take the derate that the SoC sets on the instance, as the block's own timing does. With the
SoC's 5% derate on the instance, each model was within 1.0 ps of the block's own slack on every sampled port
(fronthaul, responses, IQ and weight outputs, ready inputs, strobe) in every mode and corner, against a tolerance of
10 ps (views-2). The timer leaves out exceptions with -through or -to when it writes a model. The block's crossing
bounds are such exceptions. They lie between the two clocks' registers, and the sampled ports matched without
them. The ten outputs that are always 1 (rsp_tkeep, rsp_tlast and bw_tlast) have no arc in any model.

Caveats
-------

- The SRAM macros have only a typical timing view, which stands in at SS and FF. Every figure through a macro,
  insertion delays and the timing of the registers beside them included, is an estimate.
- The flow's extraction gave 7.6% more total capacitance than the sign-off extraction on route-1 (113.7 against
  105.6 pF). The views' delays are therefore somewhat longer than the sign-off's, which is pessimistic for setup
  and optimistic for hold. Hold at the SoC's ports should keep a margin for it.
- The whole sign-off run of the final layout was still running when this note was written. Its extraction, timing
  and IR drop were not read here, so the figures above that name signoff-1 are route-1's.
- Still open in the block: core_clk insertion delay in capture (367.6 ps) and shift (363.0 ps) against 350 ps, and
  core_clk skew in func (81.2 ps against 80 ps) on the flow's parasitics (clock-report-2).
