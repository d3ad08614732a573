Closure of the new layout: IR drop, port skew, clock and net slew, the channel inputs' aim
==========================================================================================

Runs ``ir-slice``, ``ir-top``, ``xcheck-trace``, ``top-trial``, ``slice-route-08``, ``signoff-20``, ``signoff-21``, ``eco-05`` and ``top-route-16``
----------------------------------------------------------------------------------------------------------------------------------------------------

This pass works through what ``signoff-18`` and ``signoff-19`` left open on
``slice-route-07`` and ``top-route-15``. Each cause was read from the runs'
own reports before the flow changed.

Run ``ir-slice``: where the slice's drop lies
----------------------------------------------

Sign-off's IR script was run again by hand with only the SRAMs' powers (the
accumulator SRAMs at 8.84 mW each: 5.84 mW from their Liberty view and the
specification's 3 mW, which sign-off adds to it; the staging SRAM at 7.02
mW), first on ``slice-route-07``'s final layout and then on the database of
its power stage, whose cells are not yet placed. Both read the same 4.43 mV
on VDD, so the drop at the SRAMs is their own and the power stage is enough
to judge a grid. Each variant below is the power stage run again from the
same floorplan, then the same analysis.

==============================================  =========  =========
macro grid over the SRAMs                        VDD        VSS
==============================================  =========  =========
M5 straps 1.35 um apart (``slice-route-07``)     4.43 mV    4.18 mV
M6 straps twice as dense over the whole core     4.24 mV
M5 straps 0.216 um wide                          2.79 mV
M5 straps 0.675 um apart                         2.77 mV    2.83 mV
M5 straps 0.675 um apart and M6 twice as dense   2.60 mV
==============================================  =========  =========

An M6 strap between the pins of the macro grid does not fit: the power stage
stopped with the SRAMs unconnected. The drop lies in the M4-to-M5 vias and the
M5 straps over the SRAMs, so the flow takes M5 straps 0.675 um apart, which
keep the via arrays of ``slice-route-07`` (the 0.216 um straps would need new
ones). The limit is 3.78 mV (0.6% of 0.63 V).

Run ``ir-top``: where the top's drop lies
------------------------------------------

The same by-hand analysis at the top, with only the four slices (91.4 mW
each, their own sign-off's figure) and the four SRAMs, read 16.8 mV on VSS at
slice 2 both on ``top-route-15``'s final layout and on its power stage's
database, and 14.3 mV on VDD. Sign-off feeds a hardened block's current at
the middle of each of its supply pins, which for the slice are M6 straps
across its whole width. The segment currents of the analysis show the 27 VSS
pins of slice 2 each carrying 3 to 3.6 mA from that point along M6 to the
nearest M7 strap, 2.3 um away, where 2.26 um of the 0.288 um M6 strap is
about 3 ohm: most of the drop. The M7 straps stood 5.12 um apart, which does
not divide the slices' pitch of 133.92 um, so each slice sat differently on
them (11.0, 12.0, 16.8 and 14.5 mV). With M7 straps 4.32 um apart (31 to a
slice pitch) and each slice's middle between a VSS strap and the VDD strap
east of it, 0.43 um from each, the analysis read 11.5 mV on VSS and 12.0 mV
on VDD. A slice macro grid with M7 straps of its own did not build (PDN-0179,
channels not repaired). The limit is 15.1 mV (2.4%).

Run ``xcheck-trace``: the four-state check on the final netlists
-----------------------------------------------------------------

With the top's final netlist the check's tile never ended. The kit's
sequential models update a register's output through a primitive at once,
and behind the routed clock trees, in zero delay, a register clocked a few
buffers later than its neighbour took the neighbour's new value. The check
now takes every register and clock gate from the Liberty stand-ins, which
update with nonblocking assignments, and keeps the kit's models only for the
one cell with asynchronous clear and preset. On ``top-route-15`` with
``slice-route-07`` it passes in 262 cycles; the synthesized netlists still
pass (``ada981c``).

Run ``top-trial``: the top's denser M7 straps at global route
--------------------------------------------------------------

The top was run to global route on ``slice-route-07``'s views with the M7
straps 4.32 um apart (6 threads): no overflow, M7 at 6.5% of its resources
(5.8% on ``top-route-15``). At its tree stage, on placement estimates, 113 of
the 395 port registers of ``clk`` read more than 30 ps after the mean, where
sign-off of ``top-route-15`` found 32 more than 47.2 ps after it, so the late
ones are lifted only in route repair, on the extracted wires.

Run ``slice-route-08`` (``dab1c9b`` and the hold ECO's later forms, 8 threads)
-------------------------------------------------------------------------------

The slice from its floorplan with the denser macro grid, the clock net split
after the port alignment, the fifth alignment round, the second slew repair
in route repair, the channel budgets of 440 and 422 ps, and the hold ECO that
routes route repair's marker nets again. A first tree stage, with the split
ahead of the alignment, split nothing (``clock: 0 slow tree nets split``):
the alignment's lifts then loaded ``clknet_4_10__leaf_clk_regs`` to 83 ps at
SS on placement estimates, so the run was stopped at global route and the
split moved after the alignment. The second tree stage copied that net's
driver for 21 of its 55 sinks and upsized one leaf; the alignment left its
1,543 port registers from -23.9 to +34.3 ps of the mean. Route repair's
second slew repair found 2 nets over; its detailed route ended its 19 rounds
with 11 markers at the west end of the port band (10 of them signal wires
against VSS via stacks on M3), on 6 nets. The hold ECO routed those nets
again with its 5 buffers' nets, with no marker left; flow slack after it:
setup +19.1 ps at SS, hold +7.6 ps at FF.

Sign-off ``signoff-20`` on that layout: SIGNOFF FAIL. IR drop passes, VDD
0.439% (2.77 mV) and VSS 0.450% (2.83 mV) at SS, at the same accumulator
SRAMs; electrical passes (worst slew 297 ps at SS); clock slew passes (43.3
ps at TT); setup +6.8 ps at SS (``pc0_cmd_ready`` into a scheduler clock
gate, on the new 440 ps budget), hold +7.6 ps at FF; routing, drc, lvs,
mutants, bench and 20 other checks pass. Port skew fails: 13 of 1,568 port
registers more than 47.15 ps after the mean at SS, ``u_drain/credit_q`` 75.2
ps after it (48.3 ps at TT). The tree stage's alignment counts only the
registers that buffers alone join to a port (844 of them); ``credit_q``
lies behind an AND gate from ``res_credit``. Sign-off's ir and electrical
items also fail on their pending rows, which no longer have anything to
cover.

The hold ECO now first finds every port register through any logic (the
timer's fan-out from the inputs; a walk back from the outputs, since the
timer's own fan-in search stopped the session with a segmentation fault:
1,566 registers), and lifts those more than 38 ps after the mean at SS
onto the net above their leaf: 34 of them. Its buffers were judged on
extracted wires that lacked the lifted pins' wires and the parent nets'
new loads, and the route then left hold at -7.0 ps at FF on u_ctrl's tile
and configuration registers, whose net above had taken 16 lifted registers
and slewed 79 ps at SS. So a group of more than four lifted registers now
takes a copy of that net's driver, and a second hold ECO (``hold_eco2``)
mends hold on the extracted wires of the first.

The hold ECO's last form lifted 34 port registers (two groups through a copy
of their net's driver) and added 84 hold buffers, and ``hold_eco2`` 6 more;
both routes ended with no marker. Flow slack after ``hold_eco2``: setup +19.0
ps at SS, hold +20.8 ps at SS and +7.3 ps at FF.

Sign-off ``signoff-21`` (``79bec04``): **SIGNOFF PASS**, 28 checks, recorded,
29 minutes at 3 jobs.

==========  ==========================================  ===================
check       figure                                      limit
==========  ==========================================  ===================
slack       setup +6.7 ps at SS (``pc0_cmd_ready`` into  0
            a scheduler clock gate), hold +7.3 ps at FF
ir          VDD 0.439% (2.77 mV), VSS 0.450% (2.83 mV)  0.6% at SS
clocks      port skew 46.6 ps at SS (an early            47.15 ps; 60 ps
            accumulator register), 28.6 ps at TT;
            clock slew 46.7 ps at TT
electrical  worst slew 297.0 ps at SS                  320 ps
power       91.8 mW at SS                                \-
==========  ==========================================  ===================

Port skew passes by 0.6 ps at SS, on the early side, which the hold ECO does
not touch: the tree stage's alignment left the port registers that buffers
join to a port from -23.9 ps on placement estimates.

Run ``eco-05``: revision B on ``slice-route-08`` (not finished)
----------------------------------------------------------------

The revision B ECO on ``slice-route-08`` placed its 192 cells (none moved)
and routed its 255 changed nets globally without overflow, but its detailed
route left 64 markers (24 shorts, 21 end-of-line keep-outs, 13 spacings, 4
cut spacings) in every one of its three rounds, spread over the slice and
against nets that revision A's last hold ECO added (``hold_eco_net17013``)
or its clock nets: ``eco: detailed route left 64 markers after 3 rounds``.
Revision B is not signed off in this pass; ``signoff-18b`` on
``slice-route-07`` is its last sign-off.

Run ``top-route-16`` (``79bec04``, on ``slice-route-08``'s views, 12 threads)
-------------------------------------------------------------------------------

The top from its floorplan with the M7 straps 4.32 um apart and route repair
lifting late port registers. Global route without overflow (M7 at 5.4%);
detailed route clean. At route repair the channel inputs lacked 19.1, 21.3,
10.5 and 1.9 ps of the 15 ps margin at slices 0 to 3 (44.4, 48.4, 33.6 and
22.8 ps on ``top-route-15``), so the slices are aimed that much later.

The timing ECO left setup at -24.9 ps at SS, still on slice 3's
``seg_ready`` into ``u_split``'s spare registers, although slice 3 is now
aimed only 1.9 ps late: the path itself (the slice's clock-to-output of
about 660 ps, six repeaters across the west leg and a fan-out of 46) runs
into registers that their gated tree clocks about 80 ps before the mean
(``u_split/u_spare0_gate``), and that, not the channel inputs' aim, is what
the next pass has to change. Before the hold ECO, hold stood at -39.9 ps at
FF: route repair had lifted ``u_vecbuf``'s late beat address registers, and
``vu_vec_valid``'s paths into them (input delay 0 ps at the least) fell
short; the hold ECO refused several of their buffers for the setup they
cost (``beat_address[4]``: hold -5.3 -> +5.7 ps, setup +8.6 -> -16.7 ps).
The hold ECO added 175 buffers in three rounds, and its route session then
stopped: ``hold route: 2 nets have no wires after detailed routing``
(``hold_eco_net20630`` among them), so ``top-route-16`` has no final layout
and the top is not signed off in this pass.
