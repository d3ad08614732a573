Closure, fourth pass: the slices' clocks for the channel inputs, the top signed off
=====================================================================================

Runs ``top-route-12``, ``signoff-16``, ``own-16``, ``gr-trial-01`` and ``top-route-13``
------------------------------------------------------------------------------------------

This pass takes the misses of ``top-trial-16`` (``top-route-11``, commit
``40a41c0``): setup -18.5 ps at SS on the command-ready inputs into the
slices. Every figure below is from the named run; the slice is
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
stage held with ``make -o``), started after ``signoff-16``. Both routes of
its global route stage ended without overflow, as in ``gr-trial-01``, and
its database holds the same six stale markers. Its later stages were
running at this record's commit.
