Closure, fourth pass: the slices' clocks for the channel inputs, the top signed off
=====================================================================================

Runs ``top-route-12`` to ``top-route-14``, ``signoff-16``, ``signoff-16b``, ``signoff-17``, ``own-16`` and ``gr-trial-01``
--------------------------------------------------------------------------------------------------------------------------

This pass takes the misses of ``top-trial-16`` (``top-route-11``, commit
``40a41c0``): setup -18.5 ps at SS on the command-ready inputs into the
slices; it ends with the top signed off on a layout without overflow in
any macro channel, and revision B's top judged on the first signed-off one. Every figure below is from the named run; the slice is
``slice-route-06`` (``d9f32f8``) throughout, unchanged.

Cause: the channel inputs' clocks
---------------------------------

A probe of ``top-trial-16``'s layout with sign-off's own SPEF and the
functional SDC (OpenROAD, SS alone) read the mean clock arrival of the top's
7,012 registers at 769.9 ps, midway between early and late, and the slices'
clock pins at 391.9 to 412.8 ps. With the slice's 364.6 ps of mean register
latency, slice 3's registers stood at 756.5 ps, 13.4 ps before the top's
mean. The rest of the miss is the derate: a channel input's setup check
launches from the reference register's late clock (828.5 ps at SS,
``u_tree/input_path[1].fifo_entry0[7]``) and captures on the slice pin's
early clock (363.8 ps at ``u_slice3/clk``, against 391.9 midway), so the
derate over both whole clock paths, about 59 ps and 28 ps, falls on the
path, while the slice's own budget carries only its own tree's. The status
text of the last pass compared that late arrival with the slices' midway
one ("100 ps before the reference"), which overstated the offset.

A channel input runs from its die pin through one band buffer to the slice
pin (1.3 ps of port wire and 23 ps of an SLVT ``BUFx4`` on ``pc7_cmd_ready``),
so no repair at the top changes its delay. The slices' outputs into the top
had room to give: per slice, the worst setup at SS on ``top-trial-16`` was

========  ==================  =====================================================
slice     channel inputs      worst output into the top
========  ==================  =====================================================
0         +0.5 ps             +122.8 ps (``scan_out[1]``)
1         -12.4 ps            +218.1 ps (``pc0_cmd[22]``)
2         -12.8 ps            +60.0 ps (``seg_ready`` into ``u_split``)
3         -18.5 ps            +21.6 ps (``seg_ready`` into ``u_split``)
========  ==================  =====================================================

and hold into the slices was at least +58.2 ps at FF.

The change (``41c86d5``)
------------------------

Route repair, on the extracted routed layout, now reads each slice's worst
channel-input setup slack at SS, corrected to sign-off's reference register
(the SDC chose its reference before the SPEF was read; here
``u_ctrl/cfg_tccdl[1]`` against ``u_tree/input_path[1].fifo_entry2[226]``,
14.9 ps apart), and aims each slice whose inputs lack 15 ps that much later,
to the nearest trunk pad buffer (23.6 ps at SS), as the specification's
section on the clock trees now states. A probe of ``top-route-11``'s routed
layout read the inputs 1 to 11 ps better than sign-off read the final
layout, hence 15 ps rather than zero.

Run ``top-route-12``
--------------------

The top from route repair, at 12 threads, on ``top-route-11``'s detailed
route (its tree, global and detailed route stages held with ``make -o``:
``41c86d5`` changed their scripts' text but not what they do). Route
repair read:

    clock: u_slice0 channel inputs -11.8 ps of setup slack at SS against sign-off's reference (u_slice0/pc1_cmd_ready), +26.8 ps short of 15.0
    clock: u_slice1 channel inputs -7.0 ps ... +22.0 ps short of 15.0
    clock: u_slice2 channel inputs +12.1 ps ... +2.9 ps short of 15.0
    clock: u_slice3 channel inputs -11.0 ps ... +26.0 ps short of 15.0
    clock: 0 delay buffers ahead of the top's trees, worst slice offset then 9.4 ps

and padded the trunks of slices 0, 1 and 3 by one buffer each, where
``top-route-11`` had added one to the top's trees and two, one, none and one
to the trunks: slices 1, 2 and 3 stand one pad later than there, and the
whole tree one pad shorter. Its detailed route stopped twice on DRT-1231
(``SE`` pins of ``u_tree``) and routed clean afresh in a new session, as on
``top-route-11``; the timing ECO made 1,005 flavour changes and the hold
ECO one buffer (hold +2.6 ps at FF in the flow). 38,742 placed cells
(``make sizes``).

Sign-off: ``signoff-16``
------------------------

``signoff run signoff/gve_top.toml -j 8 --record`` on ``top-route-12``, 38
minutes, after the pending rows of the top's slack and levels were
removed:

    SIGNOFF PASS gve_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +2.8 ps at SS (func, ``vu_res_ready`` into ``u_resbuf/vu_res_data[124]``),
hold +8.8 ps at SS, +5.4 ps at TT and +2.6 ps at FF, 48,735 timed
endpoints, 541,560 um of wire, 423.1 mW. Per slice, at SS:

========  ==========================  ==========================  ====================================
slice     channel inputs, before      channel inputs, after       worst output into the top, after
========  ==========================  ==========================  ====================================
0         +0.5 ps                     +4.0 ps                     +112.9 ps
1         -12.4 ps                    +9.0 ps                     +186.2 ps
2         -12.8 ps                    +10.8 ps                    +38.0 ps (``res_valid``)
3         -18.5 ps                    +7.3 ps                     +10.1 ps (``seg_ready``)
========  ==========================  ==========================  ====================================

The core reset into ``u_slice3/rst_n``, -10.5 ps before, no longer misses.
Levels passes on the slice's recorded ``signoff-15``.

Own checks on ``top-route-12``: ``own-16``
------------------------------------------

- ``make clock-report``: cross-level skew at most 23.5 ps (slice 2 at SS),
  within 47.2 ps; the top's registers' mean 741.8 ps at SS and 442.1 ps at
  FF.
- ``make scan-sim``, ``make xcheck``: pass at both levels.
- ``make targets``: fails on the slice's utilization alone (55.6%, pending).
- ``make route-report``: the top's global route is still ``top-route-11``'s,
  with 4 gcells one track over in the strip over slice 0.
- ``make flat-sta``: hold is met in every session (+8.8 ps at SS, +2.6 ps at
  FF), and so is shift; functional setup at SS reads -45.8 ps
  (``pc1_cmd_ready`` into ``u_slice0/u_sched1``'s clock gate).

Flat timing's setup miss has two parts. First, read flat, the mode's SDC
chooses its reference register among the slices' registers too; that
register stood 31.3 ps later at SS than the top's own, which sign-off chose
(827.9 ps against 796.6 ps, late). The port budgets count from the level's
own registers (specification, section Port budgets), so the flat sessions now
read sign-off's effective SDC of the mode and corner, which names the top's
choice (``scripts/flat_sta.tcl``). With it, on the same layout: setup -32.0 ps
at SS (TNS -279.7 ps), worst the core reset into ``u_slice3/u_sched0/cmd_valid``,
then the channel inputs into ``u_slice0``'s scheduler clock gates (-14.6 ps),
``u_split``'s segment data into slice 3 (-11.5 ps) and slice 3's
``seg_ready`` into ``u_split`` (-9.3 ps); hold +8.8 ps at SS.

Second, the slice's Liberty views are optimistic for setup by the derate over
the slice's own paths: ``write_timing_model`` leaves out ``set_timing_derate``
(OpenROAD issue 4359 and pull request 2701), so a setup arc holds the slice's
internal data and clock paths without their 5%. On ``pc1_cmd_ready`` into
``u_sched1``'s gate the view's setup time is 67.3 ps, where the flat path
reads 85.9 ps (229.9 ps of data and 68.7 ps of gate setup against 212.7 ps of
early clock inside the slice): 18.6 ps. Sign-off times the top by the views
as given, so it does not see this; flat timing does, and it stays open
(pending list).

Global route trial: ``gr-trial-01``
-----------------------------------

The top's global route stage from ``top-route-11``'s tree stage, in a
separate worktree at 3 threads, with fifty rounds of the router's overflow
removal in place of ten: the stage's first route ended with no overflow
(``GRT-0096`` total 0), and the repaired route ended without the router's
congestion warning, where ``top-route-11``'s ended with 4 gcells over in the
strip. The database still held six congestion markers (x 132 to 144 um, y
162 to 171 um, outside every macro channel), and the stage's congestion
reports held the same six: the router had kept markers that its final
rounds no longer show. Fifty rounds went into the flow (``851b031``).

Run ``top-route-13``
--------------------

The top from its global route stage at ``851b031``, 12 threads (the tree
stage held with ``make -o``), after ``signoff-16``. Both routes of the
global route stage ended without overflow, as in ``gr-trial-01``; the
database kept the same six stale markers. Route repair aimed slices 1, 2
and 3 one pad later (slice 0 stood 19.9 ps after the top's registers
already) and routed clean in its first session; the timing ECO made 1,423
flavour changes and the hold ECO none. 38,705 placed cells.

``make route-report`` passes at both levels: the top's six markers lie at x
132 to 144 um, in no macro channel, and no violation touches a macro pin.

A trial sign-off of slack, electrical and routing (``top-trial-17``, not
recorded) read:

    fail setup/func/SS: -0.028924 ns (at least 0), vu_res_ready to u_resbuf/vu_res_data[192]$_DFF_P_/D; 146 of 18082 endpoints miss, by 1.042 ns in all

with electrical and routing passing, hold met (+2.7 ps at FF), the channel
inputs at +3.7 to +13.7 ps and the slices' outputs into the top at +18.4 ps
and more. ``vu_res_ready``'s fan-out tree carries three hold buffers ahead
of its select gates (``hold17559``, ``hold17551``, ``hold17427``: 111 ps at
SS), where ``top-route-12``'s carried one. They come from route repair's hold
repair, which reads a port path's hold against the SDC's reference register,
chosen before the SPEF was read: ``u_ctrl/cfg_tccdl[1]``, 13.3 ps earlier
at SS than the register that sign-off chooses on the extracted wires. So
route repair sees port paths' hold 13.3 ps worse and their setup 13.3 ps
better than sign-off does. Sign-off reads the worst hold from
``vu_res_ready`` at +18.6 ps at FF with all three in place.

The flow went back to ten rounds (``989a05f``), so that it is again the flow
that built the signed-off ``top-route-12``; a rebuild of it has not been run. The fifty rounds return once the stages
that read extracted wires read the SDC after them, and choose the reference
as sign-off does.

The reference register read on extracted wires: ``top-route-14``
-----------------------------------------------------------------

The stage driver now holds the SDC back for a stage that sets
``SDC_AFTER_PARASITICS`` (the top's route repair, timing ECO and hold ECO),
and the stage reads it once the SPEF is in, so ``at_mean_arrival`` chooses
the reference register on the extracted wires, as sign-off does
(``64ed17f``). The global route's fifty rounds came back with it
(``fe867db``).

``top-route-14`` is ``top-route-13``'s detailed route taken on from route
repair with that code. Route repair and the timing ECO ran in a separate
worktree at 12 threads (the same scripts as ``64ed17f``; its
``route_repair.odb``, SPEF and ``timing_eco.odb`` were copied into the build
folder, the stages held with ``make -o``), the hold ECO, final stage and GDS
through make. Route repair read the reference at
``u_tree/input_path[0].fifo_entry1[1]``, 0.0 ps from its own choice; it
found 205 endpoints under its hold margin where ``top-route-13``'s found 270,
put 202 hold buffers where that run put 229, padded slices 1, 2 and 3 by
one buffer as before, and routed 2,279 nets clean in its first session. The
timing ECO made 374 flavour changes and left +5.5 ps at SS at worst (slice
3's ``seg_ready`` into ``u_split``; ``vu_res_ready`` is off the list), hold
+13.9 ps at SS and +5.1 ps at FF, so the hold ECO changed nothing. 38,678
placed cells. ``make route-report`` passes: no overflowing gcell in a macro
channel (the database's six stale markers lie outside them), the
incremental route of 2,279 nets without overflow, no violation at a macro
pin.

Sign-off: ``signoff-17``
------------------------

``signoff run signoff/gve_top.toml -j 8 --record`` on ``top-route-14``, 36
minutes:

    SIGNOFF PASS gve_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +5.1 ps at SS (func, ``pc1_cmd_ready`` into slice 0), hold +13.8 ps at
SS, +11.9 ps at TT and +5.1 ps at FF, 526,650 um of wire, 423.0 mW. The
flow's own figure after the timing ECO, +5.5 ps, now stands 0.4 ps from
sign-off's. Per slice at SS, the channel inputs read +5.1, +7.9, +10.2 and
+10.6 ps, and the outputs into the top +111.3, +195.9, +40.9 and +5.5 ps
(slice 3's ``seg_ready`` into ``u_split``). ``make clock-report``: cross-level
skew at most 24.5 ps at SS (slice 3). ``make targets``: as on
``top-route-12``, the slice's utilization alone fails; the top's is 52.4%,
its SLVT share 4.33%. ``make scan-sim`` and ``make xcheck`` pass. ``make
flat-sta``: setup -25.7 ps at SS (TNS -490.9 ps, eight of slice 3's
``u_stage`` segment registers, fed from ``u_split``), hold +9.8 ps at SS and
+4.8 ps at FF, shift met.

Revision B's top: ``signoff-16b``
---------------------------------

``signoff run signoff/gve_top_eco.toml -D revision_a=build/gve_top_r12 -j 8
--record``: revision B's top is ``top-route-12``'s layout (``make
top-revb-final`` copied it before ``top-route-13`` began, and streamed its
GDS with revision B's slices), and the frozen check's start is
``top-route-12``'s DEF, copied to ``build/gve_top_r12``, since
``build/gve_top`` held ``top-route-13`` by then. A pending row names the
levels check, whose slice (``signoff-15b``) fails on mutants. Frozen passes
(nothing of the top's own changed), and so do bench, equivalence, gatesim,
coverage, electrical, routing, lvs and ir. Slack fails:

    fail setup/func/SS: -0.13278 ns (at least 0), u_slice3/res_lane_valid[7] to u_tree/input_path[3].fifo_in[263]$_DFF_P_/D; 14 of 18082 endpoints miss, by 0.7994 ns in all

The run ended, recorded:

    SIGNOFF FAIL gve_top_eco (not signed off): 28 passed; failed: slack; open: levels; not applicable: antenna, rebuilt, faults, record

with ``eco_cells_changed`` at 0 and hold +2.6 ps at FF.

Revision B's slice view puts ``res_lane_valid[7]`` 879.4 ps after the
slice's clock pin at SS (at the lowest load), revision A's 642.1 ps: the
lane-valid outputs now pass the revision B mask logic, which the ECO placed
beside the output buffers and fed from the tile-slot and row-bit registers.
The slice meets its own 300 ps output budget with it (setup +0.9 ps on
``signoff-15b``, the figure that had stood unexplained against revision A's
+15.4 ps), but the top, frozen, had used more than its 300 ps on these
paths while revision A's outputs came early: 340 ps from ``u_slice3``'s pin
to ``u_tree/input_path[3].fifo_in[263]`` through four buffers. A functional
ECO under a frozen top has to keep the slice's interface timing as it was;
masking the lane-valid bits at the register's input, so that the outputs
stay driven by a register, would keep revision A's arcs.

What is open after this pass
----------------------------

- Revision B's lane-valid outputs, 237 ps later than revision A's, which
  the frozen top cannot take (``signoff-16b``); revision B's top is to be
  signed off again on ``top-route-14``.
- Flat timing's setup at SS: the slice views' missing derate falls on the
  core reset and the segment buses of slice 3 both ways, and on the channel
  inputs; slice 3 has no clock room left between its inputs and its
  outputs.
- The global route's stale markers: the router keeps congestion markers
  that its final rounds no longer show. A route that reads its own final
  report (``-verbose``) and drops the markers when it ends without overflow
  was tried on the top's tree stage and ran; it is not yet in the flow.
- The slice: its utilization, and its stages, which now read the stage
  driver of ``64ed17f`` (the slice sets no ``SDC_AFTER_PARASITICS``, so it
  behaves as before, but make rebuilds it).
