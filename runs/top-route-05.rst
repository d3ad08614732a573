Top routing, fourth pass: functional setup repair and the timing ECO at the top
==============================================================================

Changes
-------

- Setup repair at the top holds ``scan_en`` and ``test_mode`` at 0, as
  sign-off's functional mode does; hold repair still sees them free, so the
  shift paths keep their hold repair. In ``top-route-04`` the free
  ``scan_en`` paths into the slices (-215.4 ps at route repair, ending on the
  slices' own ``scan_en`` trees) led all 2,600 iterations of route repair and
  were not moved by them.
- The top's route repair renames the merged clock gates' enable nets before
  its extraction, and the top gains the slice's ``extract`` and
  ``timing_eco`` stages (flavour changes only on the repaired layout).
- The GDS is streamed without header dates. The slice's GDS of ``signoff-05``
  had been streamed again from the same database with new dates, which
  sign-off's ``levels`` check at the top counts as another layout. The slice
  was signed off again on the dateless GDS (``signoff-06`` below).

Run ``signoff-06`` (slice)
--------------------------

``signoff run signoff/gve_slice.toml -j 6 --record`` on the slice of
``0617528``: the final database of ``signoff-05`` (byte for byte) with its
GDS streamed anew without dates. SIGNOFF PASS, 27 checks; every figure equal
to ``signoff-05`` (setup +9.4 ps at SS, hold +0.3 ps at FF, IR 0.57%, power
94.8 mW). 31 minutes at 6 jobs, 7.0 GB at its peak.

Run ``top-route-05``
--------------------

``make top-final`` at 8 threads on ``0617528``, on the slice views of
``signoff-05`` (its final layout with extracted wires).

=============  ==========================================================
stage          result
=============  ==========================================================
placement      west leg 53.9%, 4,515 cells in the port band, 60.4% of
               the core
clock tree     1,474 hold buffers; functional setup repair from -236.3 ps
               to -48.0 ps (11 endpoints left, the worst
               ``u_slice1/pc1_cmd_ready``); hold -10.3 ps
rebalance      slice registers off the top's at SS and FF: slice 0 -41.0
               and +5.7 ps, slice 1 -58.1 and -6.1, slice 2 +1.3 and
               +42.1, slice 3 +9.9 and +53.7; two delay buffers ahead of
               the top's trees; predicted worst offset 38.1 ps
global route   55 overflows; functional setup -228.1 ps before repair,
               -113.0 ps after it (591 endpoints, the worst
               ``u_slice3/pc1_cmd_ready``); 45 hold buffers
detail route   1 violation after the twentieth round
route repair   functional setup -144.6 ps on the routed layout (the worst
               ``u_slice3/seg_data[10]``), -143.4 ps after repair (981
               endpoints, the worst ``u_slice3/pc1_cmd_ready``); 1,212
               hold buffers
=============  ==========================================================

The route repair stage was stopped in its fresh detailed route (round 3,
1,784 violations) to give the machine to the slice trial below; no top of this
pass went through route repair or the timing ECO.

Run ``signoff-07`` (top)
------------------------

``signoff run signoff/gve_top.toml -j 4`` (not recorded in
``runs/signoff.csv``) on the detailed route of ``top-route-05`` with the final
stage's fill, netlist and DEF (``flow/lib/final.tcl`` run on that database) and
its GDS streamed by ``scripts/stream_gds.py``, beside the route repair and the
slice trial; 2 h 41 min, its largest process 10.2 GB. SIGNOFF FAIL: 19 checks pass,
among them DRC, LVS, gatesim, equiv, bench, coverage, mutants, power and the
grid. ``parasitics`` and ``levels`` pass every item and fail only on their
stale pending rows, which are removed; ``record`` fails because the run was
not recorded and its figures moved from those of ``signoff-03`` (power
425.8 mW with the four slices' 94.8 mW each).

- slack: setup -143.0 ps at SS, 406 of 18,081 endpoints, 9.287 ns in all; the
  worst ``u_split/seg_data[10]`` into ``u_slice3/seg_data[10]``. Hold -35.1
  ps at FF (230 endpoints), -27.4 ps at TT (91) and -27.8 ps at SS (23).
- electrical: slew over 0.32 ns on 30 pins at SS (0.435 ns at
  ``u_split/spare0_data[115]``'s scan input), 5 at TT and 3 at FF.
- ir: VDD 2.40% (at the top's 2.4% share), VSS 2.81% at (334.1, 77.0) um,
  inside slice 2's outline.
- routing: one M2 spacing marker against a macro obstruction at (175.0,
  187.7) um.
- parasitics now passes: the channel nets have wires through the port band
  (its pending row is removed).
- sdc, exceptions, constrained and clocks: the constraint audit had not
  ended after 60 minutes and was stopped; a run of those four checks alone
  ended in 49 minutes for the functional mode, and its shift-mode audit was
  still running when the pass closed. The top's configuration now gives the checks a patience
  of 6.

Own checks on this top
----------------------

On the top of ``signoff-07`` with the slice of ``signoff-06``:

- ``make scan-sim``: both slice chains and the top's nine chains (39,069
  flops) shift with no mismatch.
- ``make xcheck``: 262 cycles, no control output unknown after reset, on the
  RTL and the synthesized netlists.
- ``make clock-report``: slice registers against the top's at SS -4.2, +2.5,
  +23.8 and -10.6 ps, at FF +6.6, +8.3, +40.1 and +25.4 ps; the worst, 40.1
  ps, within 47.2. This report takes the slice's mean register insertion from
  the slice's final layout (401.7 ps at SS, 218.4 at FF), where the flow's
  rebalance read its view's latency file (356.7 and 204.1 ps); the two
  measures are not yet reconciled.
- ``make route-report``: FAIL, 20 of the 37 overflowing gcells of the
  repaired global route lie in macro channels beside slice 0 (between it and
  ``u_vecbuf/u_half1``'s and ``u_resbuf``'s SRAMs); the one detailed-route
  marker is not at a macro pin.
- ``make flat-sta``: every session timed with all nets annotated, all four
  with negative slack: setup -209.2 ps at SS (func), hold -38.9 ps at SS and
  -35.1 ps at FF; shift setup +2,668.6 ps at SS.
- ``make targets``: FAIL on the VSS drop, 0.538% slice + 2.814% top =
  3.352%; VDD 2.965%, utilization 54.9% slice and 53.1% top, SLVT 1.89%
  and 4.03%, widest channel 10.044 um pass.

The slices' clocks
------------------

Each slice's registers stand 41 to 52 ps later, against the top's, at FF than
at SS, so no pad count brings them within 20 ps at both corners. A trial on
the same placed top with trunk buffers every 40 um in place of 80 (tree and
first global route only) narrowed that spread only from 41 to 52 ps to 37 to
50 ps: it does not come from the trunks' wires. The top's trees reach the
slices' latency through chains of BUFx12f delay buffers, whose delay at FF is
0.52 of that at SS, while the slice's own tree takes 0.57 (204.1 against
356.7 ps), so the top's registers gain on the slices' as the corner gets
faster. The rebalance weighs both corners alike, which left slice 3 38 ps
early at SS, the corner where every path into it is short of time.

A slice RTL trial: ``cmd_ready`` out of clock-gate enables
----------------------------------------------------------

The top's worst functional endpoints at every stage were the slices'
``pcN_cmd_ready`` pins. Inside the slice, ``cmd_ready`` (through
``port_free`` and ``pop_data``) was the enable of the clock gates of the port
command register, its skid entry and the write data register, whose clocks
arrive early in the tree. A trial of ``rtl/slice_sched.v``, not committed,
wrote those three registers' holds as gates in the D path, as ``u_split`` and
``u_resbuf`` at the top already do: ``cmd`` on the free clock, the skid entry
on a gate opened by ``cmd_valid & step``, and the write data register on its
existing gate with ``pop_data`` selecting between the new and the held word.
The bench passed at both levels (7.82 beats per cycle), and coverage and
mutants at the slice passed.

``make slice-final`` at 8 threads on that trial, beside the top's runs:

=============  ==========================================================
stage          result
=============  ==========================================================
synthesis      31,643 cells (+651, mostly the hold logic of 312 register
               bits in each scheduler),
               107 clock gates (-4)
placement      51.6%, setup -2.9 ps
clock tree     setup +2.3 ps, hold +1.4 ps
global route   106 overflows; setup -88.1 ps after repair
               (``pc0_rdata`` into ``u_accum0/data_q``)
detail route   clean
route repair   259 hold buffers, clean fresh route, 55.9%
timing ECO     143 flavour changes; setup +17.3 ps, hold -5.1 ps at one
               endpoint that no flavour change mended
views          setup arcs at SS: ``pc0_cmd_ready`` 47.9 ps (74.5 in the
               views of ``signoff-05``), ``pc1_cmd_ready`` 41.6 ps (85.3)
=============  ==========================================================

The trial gives the top 27 to 44 ps on the ``cmd_ready`` paths, but it
leaves a hold miss that the flavour-only ECO cannot mend and a routed
utilization of 55.9%, outside the 52% target's 3 points; no sign-off was run
on it, and the signed-off slice stays that of ``signoff-06``. The write data
register's 256-bit hold is most of the added logic.
