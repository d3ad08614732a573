Closure, third pass: the top's hold ECO route, revision B's first sign-off
==========================================================================

Runs ``top-route-10``, ``dr0-probe``, ``eco-02``, ``signoff-14b`` and ``slice-route-06``
----------------------------------------------------------------------------------------

This pass takes the top's stop of ``top-route-09`` (its hold ECO's detailed
route held 74 markers) and brings revision B's slice to its first sign-off.
The slice itself was rebuilt from its route repair database with the
scripts of ``8f980a2``: its hold ECO database came out byte for byte as that
of ``signoff-13``, so the slice's sign-off of ``signoff-13`` stood for it until the
slice was built again from synthesis on a new machine (``slice-route-06``,
below).

Top clock tree: far flops and long branch nets
----------------------------------------------

``top-route-09``'s probe found two clock pins of ``u_tree``'s
``input_path[3]`` branch over the slew limit (0.331 ns). The tree stage now
moves far flops on branch nets (``clknet_*_root``) as well as leaf nets to
their nearest leaf, and puts a BUFx12f halfway to each tree-net sink more
than 100 um from its driver (``8f980a2``). On ``top-route-10`` it inserted
four such buffers, one on ``clknet_1_1_0`` of ``input_path[3]``, and moved
two far sinks.

Run ``top-route-10``
--------------------

The top from its floorplan on the slice views of ``slice-route-05`` at 12
threads (commits ``8f980a2`` to ``38de052``). Global route, detailed route
and route repair ended clean: route repair's incremental route of 1,541 nets
without overflow and without markers. The timing ECO made 1,038 flavour
changes and left, in the flow SDC's functional mode:

==============================================================  ===================
endpoint                                                        setup at SS
==============================================================  ===================
core reset ``stage2_n`` of ``u_clkrst`` to ``u_slice3/rst_n``   -17.7 ps, 8 levels
``pc*_cmd_ready`` to ``u_sliceN/pcM_cmd_ready``                  -13.2 to -7.0 ps
==============================================================  ===================

and hold at FF -21.2 ps with ``scan_en`` free, on the scan inputs of
``u_tree``'s ``input_path[3]`` FIFO flops, as on ``top-route-09``; the clock
change did not remove those misses.

A probe of the timing ECO's database (the flow STA on route repair's SPEF,
not sign-off) read the port budgets' reference register,
``u_resbuf/vu_res_data[10]``, at 786 ps at SS, against 346 ps at
``u_slice3``'s clock pin plus the slice view's 358 ps of latency: the slice's
registers stand about 80 ps before the top's reference. The probe chose its
reference before reading the SPEF, so the figure is not sign-off's; it is
not yet explained. Each command-ready input's port buffer, a BUFx4 at RVT,
took 34.3 ps at SS against the port band's share of 25 ps; the port buffers
were dont_touch, and the timing ECO passed over them (changed in
``4536d06``, not yet run).

Hold ECO: two attempts on ``top-route-10``
------------------------------------------

1. ``b8d425e``: 24 buffers, most of them before ``input_path[3]``'s scan
   inputs. The detailed route stopped once with DRT-1231 (a pin without an
   access point, ``u_tree/input_path[1].fifo_in[267]$_DFF_P_/SE``), restarted
   with that cell's nets cleared, and left 45 markers in ``u_tree``'s region.
   With every signal wire removed (40,835 nets) the route on the guides came
   back to the same 45 markers, and the stage stopped.
2. ``38de052``: the route with every LVT and SLVT cell at its RVT master
   (flavours restored after it), on the idea that the flavour changes broke
   pin access. It stopped on DRT-1231 at the same pin with every cell at RVT,
   so the flavours are not the cause; the machine stopped before the route
   ended, and the change was taken out again (``752e6ad``).

``dr0-probe``: a detailed route of ``top-route-09``'s timing ECO database, as
written and with no hold ECO edit, stopped with DRT-1231 on the same
``fifo_in[267]`` scan-enable pin. The access failure is in the database
that the timing ECO writes, not in the hold ECO's edits. A trial on
``top-route-09``'s data that removed the wires of every net within 2 um of
its 74 markers (2,528 nets) came back to the same 74 markers; at 5 um it did
not finish.

The timing ECO's hold pass also changes INVx1 to INVxp67 and INVxp33, whose
input pin is smaller than INVx1's. The slice's timing ECO of
``slice-route-06`` (below) made no such change and its hold ECO held
markers all the same; the cause lay in the restarts (below), not in the
cells.

Shift-mode probe
----------------

A probe of ``top-route-09``'s timing ECO database with sign-off's shift-mode
SDC (flow STA, both corners in one session) read hold misses at ``u_axil``'s
scan-enable pins (-2.8, -1.5 and -1.4 ps at FF), at ``input_path[3]``'s scan
inputs (down to -26.2 ps) and at ``vu_res_data[33]/D`` (-3.2 ps at SS). The
hold ECO judges each buffer in the mode of its miss (``8f980a2``).

Revision B: ``eco-02`` and its first sign-off
---------------------------------------------

The slice's revision B ECO on ``slice-route-05``'s final slice (3 threads):
100 cells added, 0 moved, 513 removed (512 tie cells and one inverter), as in
``eco-trial-01``; final stage, GDS and views built, and ``make eco-equiv``
passed. Its first sign-off run (``signoff-14b``, recorded):

    SIGNOFF FAIL gve_slice_eco: design (the bench reaches inside the design: bind fakeregfile_64x64)

with 28 checks passing, among them frozen (its except lists name the three
clock-tree sinks and the 513 placement changes), slack (setup +6.3 ps, hold
+5.4 ps), lvs, routing, equivalence and IR, and
``eco_cells_added_and_moved`` at 100. The sign-off bench of revision B now
leaves out the accumulator monitor, whose bind into the accumulator macros
the design check refuses (``597eb41``); the project's own revision B bench
keeps it. A second run was under way when the machine stopped.

Run ``slice-route-06``: the slice from synthesis on a new machine
-----------------------------------------------------------------

``make slice-final`` at 8 threads from an empty build folder (commits
``4536d06`` to ``d9f32f8``). The stages up to route repair read the same
scripts and settings as ``slice-route-04`` (``46194e4``), yet the layout
differs: 46,398 cells after the timing ECO against 46,342, and 665 hold
buffers in route repair's own pass. The cause is not known; the tool reports
the same version string (26Q2). The timing ECO made 225 flavour changes and
none for hold, and left hold at -1.7 ps (SS) and -0.4 ps (FF).

The hold ECO put 20 buffers before the endpoints under its 7 ps margin. Its
detailed route stopped with DRT-1231 on ``u_accum0/complete_data[74]``'s D
pin in the second round, the stage removed that cell's five nets' wires and
routed again in the same session, and the route held 18 markers from its
tenth round to its twentieth. With every signal wire removed (44,736 nets),
the route on the guides came back to the same 18 markers at the same
coordinates, as the top's did in ``top-route-10`` (45). The router's log
shows why: the second ``detailed_route`` of a session does not read the
layout again (no "Reading design" line), so it goes on from the stopped
run's own state, and the wires removed in the database in between are still
there for it.

Two probes, each a detailed route in a new session of a database as
written, found no marker and no DRT-1231: route repair's and the timing
ECO's databases of this run. So the slice's timing ECO database routes
clean, and DRT-1231 comes with the hold ECO's edits.

The hold ECO now runs each detailed route in a session of its own on the
layout as written (``flow/lib/hold_route.tcl``, ``d9f32f8``), and after a
DRT-1231 removes the wires of the failing cell's nets and starts a new
session. On this slice the first session stopped on the same pin, and the
second routed the 40 changed nets clean in two rounds:

    hold eco: u_accum0/complete_data\[74\]$_DFF_P_/D had no access point; 5 nets lose their wires, restart 1
    hold eco: 40 nets routed in a session of their own, no markers, 1 restarts
    hold eco: 20 buffers; after, functional: hold SS 9.8 hold FF 6.9 setup SS 21.5 setup FF 270.2 free: hold SS 9.8 hold FF 6.9 ps

Sign-off of ``slice-route-06``: ``signoff-15``
----------------------------------------------

``make signoff-gve_slice`` on ``slice-route-06``'s final slice, 3 threads
beside the top's flow, 30 minutes, recorded:

    SIGNOFF PASS gve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +15.4 ps at SS, hold +7.5 ps, 43,453 timed endpoints, 348,660 um of
wire, 94.5 mW; 46,409 placed cells (``scripts/cell_kinds.tcl``): 22,953
logic, 7,932 scan flops, 2,205 clock tree, 2,348 taps, 512 ties, 1,545
port buffers, 5,619 hold buffers (20 of them the hold ECO's) and 3,295
other repair.

Revision B on ``slice-route-06``: ``eco-03`` and ``signoff-15b``
----------------------------------------------------------------

``make slice-revb`` at 3 threads: 100 cells added, 0 moved, 513 removed,
127 changed nets routed with no marker and no restart, ``make eco-equiv``
PASS, and revision B's slice abstract is the same file as revision A's. The
stage's own timing read setup +0.9 ps at SS over every path (+27.7 ps
through the new cells) and hold +7.1 ps at FF.

The first sign-off run failed bench, gatesim, coverage and mutants, all on
one line:

    fail run/test=revb_rows: BENCH FAIL accumulator/mask_missing, after: ERROR cycle 261: accumulator/mask_missing: tile 0's results have left, but slice 0 pc0 never wrote lanes 0 and 1 of entry 1 with lanes 01

With the accumulator monitor left out of sign-off's bench (``597eb41``),
the bench still expected every masked write and had nothing to see them.
The masks show at no port, so sign-off's bench (built with
``GVE_NO_ACCUM_MONITOR``) now expects none and says so in its log; the own
bench (``make eco-bench``, 12 runs, PASS) binds the monitor and requires all
32 accumulator macros. So revision B's masked writes are checked only by the
own bench, not by sign-off's bench and gatesim. The other 25 checks passed,
slack among them (setup +0.9 ps, hold +7.5 ps), and frozen with its 3
clock-tree and 513 placement exceptions.

The second run, at ``7140d19`` with the corrected bench, recorded:

    SIGNOFF FAIL gve_slice_eco (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

Bench, gatesim and coverage pass. Of the five survivors, four lie in
revision A's logic (``slice_ctrl.v:191``, ``slice_stage.v:171``,
``slice_sched.v:608`` and ``:237``), and one is revision B's:
``slice_accum.v:167``, ``rows_low > lane`` stuck at 0 in the kept-lane
mask. It changes only the accumulator macros' write masks, which show at no
port, and sign-off's bench may not watch the macros. The own bench kills it
in 6 of 12 runs (``eco/mutants.txt``, ``mask_kept_stuck0``). The item stays
open in the pending list. Revision B's setup slack at SS is +0.9 ps against
revision A's +15.4 ps on the same layout; where the ECO lost the 14.5 ps has
not been read yet.

Run ``top-route-11``
--------------------

The top from its floorplan on ``slice-route-06``'s views at 12 threads
(``d9f32f8``). Clock tree: four branch buffers, one of them on a leaf net
whose sink lay 267 um from its driver; no far sink moved. The detailed route
ended clean. Route repair routed 1,370 nets again, stopped three times on
DRT-1231 and, restarting in the same session with every wire removed the
third time, held 6,345 markers from its fifth round to its last; the timing
ECO then stopped on ODB-0368 (a flavour change of the dont_touch port
buffer ``input1863``). Both stages were changed (``5468dbb``; the timing ECO
lifts the mark for the change alone) and route repair ran again with each
route in a session of its own: it stopped on DRT-1231 at four different
registers of ``u_tree`` in turn (``input_path[2].fifo_in[72]`` SE,
``input_path[1].fifo_entry1[168]`` SE, ``input_path[1].fifo_in[229]`` D,
``level1_carry[210]`` SE), each after the previous one's nets had been
cleared, with 10,432 markers after the first round and 607 after the second.
A third form cleared the row neighbours' nets too (``d540915``) and met
the same registers in the same order. The fourth (``40a41c0``) removes
every signal wire after the second DRT-1231 and routes afresh on the guides
in a new session: 38,668 nets, clean after the last round (3,138, 2,561,
106, 4 and 0 markers), so route repair ended with no marker and two
restarts.

    route repair: routed in a session of its own, 0 markers, 2 restarts

The timing ECO then made 1,400 flavour changes (the port buffers among the
cells it may change) and left, in the flow SDC's functional mode, setup
-10.5 ps at SS on one path, the core reset ``u_clkrst/u_core_reset.stage2_n``
into ``u_slice3``, with no command-ready input among the paths it reports,
and hold -0.1 ps at FF with ``scan_en`` free; the scan inputs of
``input_path[3]`` (-21.2 ps on ``top-route-10``) no longer miss. The hold
ECO put 2 buffers in; its route in a new session stopped on DRT-1231 at
``u_tree/input_path[3].fifo_entry0[195]``'s SE pin, and the second session
routed clean:

    hold eco: 4 nets routed in a session of their own, no markers, 1 restarts
    hold eco: 2 buffers; after, functional: hold SS 7.0 hold FF 2.5 setup SS -10.5 setup FF 189.5 free: hold SS 7.0 hold FF 2.5 ps

The final stage and the GDS followed: the first top layout to reach its
final stage since ``top-route-08``. From the floorplan to the GDS the run
took about 2 h 45 min of flow with the three route repair attempts.
``make sizes`` counts 38,784 placed cells: 13,555 logic, 7,343 scan flops,
1,010 clock tree, 4,311 taps, 2 ties, 4,855 port buffers, 2,715 hold
buffers and 4,993 other repair. ``make route-report``:

    route_report: FAIL gve_top overflow in macro channels: 4 of 4 overflowing gcells; incremental route of 1370 nets: no overflow (the router stops on any)
    route_report: PASS gve_top DRC violations at macro pins: 0 of 0 violations within 1.0 um of a macro pin

The four gcells lie in the strip between ``u_slice0`` and
``u_vecbuf/u_half1`` (x 41.0 to 47.3 um, y 156.8 to 172.1 um), each over by
one horizontal track, in the global route stage's route; route repair's
route afresh followed the same guides. The report reads route repair's
global route, not the hold ECO's.

Trial sign-off of ``top-route-11``: ``top-trial-16``
----------------------------------------------------

``signoff run signoff/gve_top.toml --only`` every check but drc (``--out
build/signoff/top-trial-16``, 12 threads, not recorded), on the final top
and ``signoff-15``'s slice. The constraint audit (sdc, constrained,
exceptions, clocks) had not ended when the machine's time ran out, nor had
levels and goals. Of the 22 checks that ended, 20 pass, among them lvs,
routing, ir, equiv, gatesim, bench, coverage and mutants::

    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.018527 ns (at least 0), pc7_cmd_ready to u_slice3/pc1_cmd_ready; 7 of 18082 endpoints miss, by 0.07594 ns in all
    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row gve_top:electrical: remove the row

Hold meets at every corner and mode: +42.4 ps at SS, +25.1 ps at TT,
+6.7 ps at FF (func) and +12.7 ps at FF (shift). No slew, capacitance or
port-buffer item fails any more, so the electrical row leaves the pending
list.

The seven setup misses are the channel command-ready inputs into the
slices. On the worst, the budget's 377 ps counts from the reference
register ``u_tree/input_path[1].fifo_entry0[7]``, whose clock arrives at
828.5 ps at SS, while ``u_slice3/clk`` arrives at 363.8 ps and the slice's
own registers 364.6 ps after it (its view's latency), at 728 ps: the slice
captures 100 ps before the top's reference. The flow balanced the slices'
trunks against its own figure of the top's registers, 739.9 ps after the
tree and 763.8 ps for the port registers after route repair, where
sign-off's budgets count from the mean arrival of every register of the
clock on the routed layout, gated branches included. The port buffer, now
SLVT, takes 23.0 ps. The trunk balance has to aim at sign-off's mean
arrival; that is the next change.

What is left
------------

- Flat timing on ``top-route-11`` and the route report's 4 gcells in the
  strip over ``u_slice0``.
- The top's setup misses on the command-ready inputs (-18.5 ps in
  ``top-trial-16``): the slices' trunks are to be balanced against
  sign-off's mean register arrival (828.5 ps against the flow's 739.9 ps);
  the flow's -10.5 ps on the core reset into ``u_slice3``.
- The top's recorded sign-off with drc, and the constraint audit's checks.
- Revision B: the mutant survivor that shows at no port, setup +0.9 ps
  against revision A's +15.4 ps, and the top on revision B's views.
- The slice's layout from synthesis differs from ``slice-route-04``'s on
  the same scripts; the cause is not known.
- The two route sessions (``flow/lib/hold_route.tcl`` and
  ``flow/gve_top/route_session.tcl``) and their restart loops repeat each
  other; they are to become one once both have run on the top.
