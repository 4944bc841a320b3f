ctl-1 and ctl-2: first layouts of the new controller, and the tree attempts of release 1.1.1
==========================================================================================

ctl-1 and ctl-2 are whole flows (synthesis to GDS) of the release 1.1.1 controller, each followed by
``signoff run --only timing`` on 8 cores. ctl-1 had scan_en also entering the source gate's enable directly,
ctl-2 the final RTL. Both used the tree stage of release 1.1 with the controller's new roots, and ctl-2 also the
60 um spread limit on gates that drive their registers directly.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 (1.1)
     - ctl-1
     - ctl-2
   * - setup, func SS
     - +49.1 ps
     - +25.7 ps
     - +12.3 ps
   * - hold, FF
     - +8.6 ps
     - +8.4 ps
     - -1.7 ps (scan_in[0] to a chain's first flop)
   * - clock slew at registers, TT
     - 54.6 ps
     - 82.2 ps (12 pins over 60)
     - 39.9 ps
   * - core_clk insertion, func, clock report
     - 344.3 ps
     - 366.2 ps
     - 368.9 ps (skew 79.6 ps)
   * - hold buffers, tree stage and routing
     - 3,439
     - 4,240
     - 4,900
   * - scan_en control slack, SS / FF (core)
     - +364.6 / +184.1 ps
     - +893.2 / +685.8 ps
     - +877.2 / +677.4 ps
   * - occ-timed, 596 captures a corner
     - fails (occ-sweep-1)
     - not run
     - passes at SS and FF, 0 of 596 failing

Sign-off's clocks check failed on ctl-1 at slew: a register gate drove 12 registers spread over 36 by 90 um
directly. The tree stage now keeps the buffer of any gate whose registers and gate span more than 60 um, which
took the slew to 39.9 ps on ctl-2. ctl-1 also failed ``constrained`` in shift: the select latch had no clock there
and its data pin no check. The shift constraints now hold the latch's clock pin, since in shift it drives only the
source gate, whose leg is held low at the OR gate.

Both layouts came out about 25 ps later in the tree than route-5, although the tree stage was the same. The tree
stage's own estimate put the sample's latest register at 338.2 ps (ctl-1) and 335.4 ps (ctl-2), against 317.4 ps
on route-5.

Tree attempts
-------------

Each attempt ran the tree stage alone on ctl-2's placed database and read every register's arrival at SS with
placement parasitics (root tree estimate, registers only; ctl-2 as built: latest 362.1 ps, mean 346.9 ps).

.. list-table::
   :header-rows: 1

   * - Attempt and reason
     - Latest / mean at SS
     - Outcome
   * - Gates that drive their registers directly move to the place of the buffer that they replace, which the tree
       builder put at the registers' centre
     - 373.9 / 356.3 ps
     - worse, dropped (on route-5's placement it had gained 10 ps)
   * - Root tree skew limit 35, 45 and 60 ps instead of 25, since the builder added levels to balance
     - 362.1 / 346.9 ps each
     - no change, dropped
   * - Sink clusters of 16 or 20, no size limit, a 40 um diameter, or no diameter limit
     - 370.3 to 404.0 / 351.4 to 390.2 ps
     - worse, dropped
   * - Every register gate more than 20 um from the centre of its registers moved there before the trees are
       built (128 gates)
     - 332.4 / 315.4 ps
     - taken into the flow

The cause of the later trees since release 1.1 is in the last row. Counting the distance from each register gate
to the centre of its loads in the tree stage's database gives at most 58.7 um on route-4 (none over 60 um), but
118.6 um on route-5 (12 over 60 um) and 101.4 um on ctl-2 (8 over 60 um). Release 1.1's register enables gave
gates whose enable logic lies far from their registers, and placement left them there. The tree is balanced to its
latest branch, so the detour to such a gate and back made every register later. A register's path on route-5 had
one more trunk level than on route-4 for the same reason (route-4: five tree buffers above the gate; route-5 and
ctl-2: six to seven).

Hold at FF: the flow repaired hold on global routes with a 10 ps margin and lost up to 12 ps once the wires were
routed. The route stage now ends with a hold ECO on the extracted wires (4 ps margin, only the changed nets routed
again). On ctl-2's routed database it added 180 buffers, rerouted 352 nets with no router violation and left hold
at +10.5 ps in the flow's extraction.

ctl-3: the first form's whole run
---------------------------------

ctl-3 was ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit 6bc2944, the first form of
the controller with the register gate placement. At the tree stage the sample's latest register stood at 303.6 ps
(ctl-2: 335.4 ps, route-5: 317.4 ps), and the core control flops needed 14 delay buffers against 16. Sign-off's
gatesim check failed on the routed netlist: the locked testbench's probe drops scan_en for two source edges and
expects exactly the four synchronizer stages to change, and found 8 flops changed (``fails from seed1, seed2,
seed3, ones``). The first form's latch passes the first source edge after scan_en falls only after a half period or
more, so the stages did not follow the bench's count. lock, size, design, structure, bench, coverage, equiv, rtl,
mutants, crossings and grid had passed. The run was stopped there and the controller changed to its second form,
in which the source gate's latch samples the select (commit f73ded9).

ctl-4: the second form's first whole run
----------------------------------------

ctl-4 was the same whole run at commit f73ded9, the second form of the controller. The flow reached +54.5 ps of
setup at SS and +12.0 ps of hold at FF in its own extraction, with 2,522 hold buffers (716 of them from the routed
hold ECO) and the sample's latest register at 304.9 ps at the tree stage. Sign-off's gatesim check failed on the
routed netlist: the testbench's probe now found the four synchronizer stages, but the capture gave no pulse
(``expected response 3 ... after 2 left in test mode``), and the stages then held 0 before the next capture. The
testbench loads 0 into the two stages alone and leaves capture_seen at 1, and the count was taken as done from
capture_seen and the pulse enables, so the source leg stayed closed. lock, size, design, structure, bench,
coverage, equiv, rtl, placement, lvs, crossings, grid, macros and power had passed. The run was stopped, and commit
61a7060 takes the count as done only with the second stage set as well.

Hold buffers by cause (route-5, from a rerun of its route stage's hold repair): 1,684 of 3,439 sat on the east
output registers, padding the shift-mode hold check at the east output ports, which the bf tree reaches earlier
than the core tree in shift. Those ports have +169 ps at SS and +78 ps at FF at sign-off, so those buffers are
margin only.
