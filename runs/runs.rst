Haven-GVE runs
==============

Each row is a run that decided something. Slack is setup slack at SS (0.63 V,
100 C) with 5% OCV, 10% on the SRAMs and 28 ps of uncertainty, with an ideal
clock, since no clock tree is built yet. Hold, global-route overflow and DRC
come with the routed runs. Utilization is cells, taps and macros over the core
(for the top, the west leg's figure is given). A dash means the run did not
reach the stage that gives the figure.

==============  =========  =========  =============  ========  ========  =======  ========  ======  ====================
run             commit     level      stage reached  WNS (ps)  TNS (ps)  hold     overflow  DRC     cells, utilization
==============  =========  =========  =============  ========  ========  =======  ========  ======  ====================
synth-01        e4ce8a7    both       synthesis      \-        \-        \-       \-        \-      31,459 and 19,861
macros-row      e4ce8a7 *  gve_slice  global route   \-        \-        \-       4,740     \-      \-
macros-column   e4ce8a7 *  gve_slice  global route   \-        \-        \-       7         \-      \-
slice-place-01  e4ce8a7 *  gve_slice  detail place   -2.5      -2.5      \-       \-        \-      41,439, 52.9%
slice-place-02  599ba8c    gve_slice  detail place   -7.9      -11.0     \-       \-        \-      39,769, 51.5%
top-place-01    f4d4aeb    gve_top    detail place   +1.9      0         \-       \-        \-      29,513, 54.0%
bench-01        22904a8    both       RTL bench      \-        \-        \-       \-        \-      7.86 beats per cycle
mutants-01      22904a8    both       mutants        \-        \-        \-       \-        \-      23 and 22 of 30
bench-02        64c381f    both       RTL bench      \-        \-        \-       \-        \-      7.82 beats per cycle
mutants-02      64c381f    both       mutants        \-        \-        \-       \-        \-      28 and 27 of 30
slice-cts-01    3e9492e *  gve_slice  clock tree     +0.5      0         +7.5     \-        \-      49,607, 56.7%
slice-cts-03    498090b    gve_slice  clock tree     -1.3 [1]  0         +2.0     \-        \-      46,139, 55.3%
slice-route-01  a118e7a    gve_slice  detail route   -253 [2]  -61,849   -67      8,334     15,528  46,139, 55.3%
top-route-01    94d4e66 *  gve_top    detail route   -66 [3]   -476      -57      190       \-      39,156, 62.1% [4]
trial-columns   8787abd *  gve_slice  global route   -109.6    -51,474   -24.9    56        \-      55.2%
trial-stacks    8787abd *  gve_slice  global route   -43.2     -30,303   -2.3     24        \-      54.8%
top-route-02    ebe9941    gve_top    detail route   -200.5    \-        -108     190       129     [5]
slice-route-02  928b2e1    gve_slice  route repair   -5.9      -30       -0.1     3         0       44,152, 54.7%
top-route-03    93846a4    gve_top    detail route   -181.6    \-        -102     61 [6]    1       35,618, 61.8% [4]
signoff-04      d8cc4b4 *  gve_slice  route repair   -19.6     \-        -5.6     \-        0       [7]
slice-route-03  71e86e9    gve_slice  timing ECO     +9.4      0         +0.3     3         0       44,737, 54.9%
top-route-04    f24400e    gve_top    detail route   -237.6    -40,175   -26.5    74        3       60.8% [8]
signoff-06      0617528    gve_slice  timing ECO     +9.4      0         +0.3     \-        0       44,737, 54.9%
top-route-05    0617528    gve_top    route repair   -143.4    -25,742   +12.0    55        1       60.8% [9]
signoff-07      0617528    gve_top    detail route   -143.0    -9,287    -35.1    \-        1       [10]
trunks-40um     0617528 *  gve_top    global route   \-        \-        \-       \-        \-      [11]
slice-cmd-rdy   0617528 *  gve_slice  timing ECO     +17.3     0         -5.1     106       0       55.9% [12]
top-route-06    ec6c12b    gve_top    detail route   -19.2     -68.6     +5.0     70        52      60.8% [13]
signoff-08      51e3d12    gve_top    detail route   -64.6     -4,836    -29.7    \-        52      [14]
ir-trial        0617528 *  gve_top    sign-off IR    \-        \-        \-       \-        \-      [15]
top-route-07    b318a51    gve_top    timing ECO     -23.0     \-        +3.7     67        1       72.6% [16]
signoff-09      b318a51    gve_top    timing ECO     -98.6     \-        +3.1     \-        \-      [17]
signoff-10      1b59b19    gve_slice  timing ECO     +9.4      0         +0.3     \-        0       44,737, 54.9% [18]
signoff-11      38a094e    gve_slice  timing ECO     +9.4      0         +0.3     \-        0       44,737, 54.9% [19]
signoff-11      38a094e    gve_top    timing ECO     -98.6     -3,735    +3.1     69        1       [20]
slice-route-04  46194e4    gve_slice  timing ECO     +22.9     0         -2.0     0         0       46,342 [21]
signoff-12      46194e4    gve_slice  timing ECO     +19.9     0         -1.2     \-        0       46,342 [22]
top-trial-08    681404c *  gve_top    global route   -0.1      \-        \-       13        \-      [23]
top-route-08    46194e4    gve_top    timing ECO     -29.4     -854.7    -7.0     10        0       38,612, 53.9% [24]
signoff-12      46194e4    gve_top    timing ECO     -33.2     -1,014    -7.0     \-        \-      [25]
slice-route-05  c4c9f9f    gve_slice  hold ECO       +22.4     0         +6.8     0         0       46,411 [26]
signoff-13      c4c9f9f    gve_slice  hold ECO       +19.9     0         +6.8     \-        0       46,411 [27]
top-route-09    4ac7096    gve_top    hold ECO       -15.9     \-        \-       5         74      [28]
eco-trial-01    b430c41    gve_slice  revision B     +6.3      0         +5.4     0         0       100 added [29]
top-route-10    8f980a2    gve_top    hold ECO       -17.7     \-        -21.2    0         45      [30]
dr0-probe       4ac7096    gve_top    detail route   \-        \-        \-       \-        \-      [31]
eco-02          b8d425e    gve_slice  revision B     +6.3      0         +5.4     0         0       100 added [32]
signoff-14b     b8d425e    gve_slice  revision B     +6.3      0         +5.4     \-        0       [33]
slice-route-06  d9f32f8    gve_slice  hold ECO       +21.5     0         +6.9     0         0       46,409 [34]
signoff-15      d9f32f8    gve_slice  hold ECO       +15.4     0         +7.5     \-        0       46,409 [35]
eco-03          d9f32f8    gve_slice  revision B     +0.9      0         +7.1     0         0       100 added [36]
signoff-15b     7140d19    gve_slice  revision B     +0.9      0         +7.5     \-        0       [37]
signoff-15b     7140d19    gve_slice  revision B     +0.9      0         +7.5     \-        0       [39]
top-route-11    40a41c0    gve_top    final          -10.5     \-        +2.5     4         0       38,784 [38]
top-trial-16    40a41c0    gve_top    final          -18.5     -75.9     +6.7     \-        \-      [40]
top-route-12    41c86d5    gve_top    final          +8.9      0         +2.6     4         0       38,742 [41]
signoff-16      41c86d5    gve_top    final          +2.8      0         +2.6     \-        0       38,742 [42]
gr-trial-01     851b031 *  gve_top    global route   \-        \-        \-       0         \-      [43]
top-route-13    851b031    gve_top    final          -14.2     -105.0    +2.7     0         0       38,705 [44]
top-trial-17    851b031    gve_top    final          -28.9     -1,042    +2.7     \-        \-      [45]
signoff-16b     41c86d5    gve_top    revision B     -132.8    -799.4    +2.6     \-        0       [46]
top-route-14    64ed17f    gve_top    final          +5.5      0         +5.1     0         0       38,678 [47]
signoff-17      64ed17f    gve_top    final          +5.1      0         +5.1     \-        0       38,678 [48]
slice-route-07  c39ff89    gve_slice  final          +31.8     0         +7.0     0         1       44,724, 55.9% [49]
signoff-18      c39ff89    gve_slice  final          +13.8     0         +8.3     \-        0       44,724 [50]
cut-compare     c39ff89 *  gve_slice  views          \-        \-        \-       \-        \-      [51]
slew-trial      c39ff89 *  gve_slice  hold ECO       \-        \-        \-       \-        1       [52]
top-route-15    72d4e23    gve_top    final          -26.9     -1,326    +4.0     0         0       36,333, 53.3% [53]
signoff-19      72d4e23    gve_top    final          -26.9     -1,326    +4.0     \-        0       36,333 [54]
eco-04          4eb0455    gve_slice  revision B     +7.2      0         +6.0     0         0       192 added [55]
signoff-18b     4eb0455    gve_slice  revision B     +7.2      0         +8.2     \-        0       192 added [56]
signoff-19b     4eb0455    gve_top    revision B     -31.2     -1,840    +4.0     \-        0       36,333 [57]
ir-slice        c39ff89 *  gve_slice  power grid     \-        \-        \-       \-        \-      [58]
ir-top          72d4e23 *  gve_top    power grid     \-        \-        \-       \-        \-      [59]
xcheck-trace    72d4e23    both       four-state     \-        \-        \-       \-        \-      [60]
top-trial       dab1c9b *  gve_top    global route   \-        \-        \-       0         \-      [61]
slice-route-08  79bec04    gve_slice  final          +19.0     0         +7.3     0         0       [62]
signoff-20      dab1c9b    gve_slice  final          +6.8      0         +7.6     \-        0       [63]
signoff-21      79bec04    gve_slice  final          +6.7      0         +7.3     \-        0       [64]
eco-05          79bec04    gve_slice  revision B     \-        \-        \-       0         64      192 added [65]
top-route-16    79bec04    gve_top    hold ECO       -24.9     \-        -39.9    0         0       [66]
top-route-17    7e1e177 *  gve_top    global route   -104.0    \-        \-       \-        \-      [67]
eco-06          9220477    gve_slice  revision B     +8.5      \-        +7.7     0         0       192 added [68]
signoff-22      9220477    gve_slice  revision B     +6.6      0         +7.7     \-        0       [69]
signoff-23      20d8043    gve_slice  revision B     +6.6      0         +7.7     \-        0       [70]
top-route-18    d0df429    gve_top    final          +8.1      0         +2.5     0         0       [71]
signoff-24      7e1e177 *  gve_top    final          \-        0         \-       \-        0       [72]
signoff-25      20d8043    gve_slice  final          +6.7      0         +7.3     \-        0       [73]
signoff-26      d0df429    gve_top    final          +5.1      0         +1.0     \-        0       [74]
signoff-27      d0df429    gve_top    revision B     +5.1      0         +1.0     \-        0       [75]
top-route-19    bc4700e    gve_top    final          +8.3      0         +2.5     0         0       [76]
signoff-28      bc4700e    gve_top    final          +5.1      0         +1.0     \-        0       [77]
signoff-29      bc4700e    gve_top    revision B     +5.1      0         +1.0     \-        0       [78]
==============  =========  =========  =============  ========  ========  =======  ========  ======  ====================

From ``slice-cts-01`` on, slack and hold are with the built tree and placement
parasitics, at SS and FF with a 5 ps margin in repair; [1] after repair at the
tree stage (+0.2 ps in the stage's last report); [2] at global routing, with
the router's parasitics and its overflow, before any repair; [3] at the tree
stage, after repair. The routed figures of each level are sign-off's, in its
run record. [4] The top's core with the slices and SRAMs counted; the west
leg's own figure is in ``top-place-01``. Its detailed route was stopped after
three of five rounds (2,269 violations left), at the end of the pass.

[5] Sign-off's figures on that layout, from a run that the kernel stopped for
memory before its verdict (``top-route-02``). [6] Overflowing gcells of the
second global route in its stage, after repair. From ``slice-route-02`` on,
slack and hold are sign-off's.

[7] Sign-off's figures on the slice after route repair with margins; its
record is in ``slice-route-03``. [8] The flow's figures at global routing
after repair, with ``scan_en`` free at the full clock (its paths into the
slices are the worst; the worst functional path read -107.7 ps); overflow
before repair; the detailed route ended at 3 violations after twenty rounds,
and the route repair stage had not ended when the pass closed. Built on the
slice's views from its first timing ECO.

[9] The flow's functional figures after the repair of the route repair
stage, with ``scan_en`` and ``test_mode`` held at 0 (the flow's hold figure
is its repair's end, within its 12 ps margin); the stage was stopped in its
fresh detailed route. [10] Sign-off on the detailed route of
``top-route-05`` with the final stage's fill and no route repair; TNS is
sign-off's sum over the missing endpoints, and the DRC column its router
markers. [11] The tree stage and a first global route of the placed top of
``top-route-05`` with trunk buffers every 40 um, to measure the slices'
clock spread between corners. [12] An RTL trial that was not committed
(``cmd_ready`` in the port registers' D path); the flow's figures after its
timing ECO. Records of [9] to [12] are in ``top-route-05``.

[13] The flow's functional figures at global route after its repair (TNS
is the repair's sum over the missing endpoints; hold is the repair's end,
within its 5 ps margin); overflow at the first global route; DRC the
detailed route's markers after twenty rounds. Route repair was stopped in
its repair. [14] Sign-off on the detailed route of ``top-route-06`` with the
final stage's fill and no route repair, in a scratch checkout. [15] Sign-off's
IR check alone on the layout of ``signoff-07`` with its M8 and M9 straps
widened in place by a script that is not committed. Records of [13] to [15]
are in ``top-route-06``.

[16] The flow's functional figures at global route after its repair (hold
is the repair's end, within its margin); overflow at the first global route;
DRC the route repair's detailed-route markers (the first detailed route
ended clean after eight rounds); utilization of the whole core with macros
and fill. [17] Sign-off on the final layout of ``top-route-07``, recorded;
its report was lost with the machine before its other figures were read.
[18] The slice built again from an empty build folder by ``make signoff``
(its first half) on a new machine, and signed off: its recorded figures
equal those of ``signoff-05``. Records of [16] to [18] are in
``top-route-07``.

[19] ``make signoff`` from an empty build folder on ``38a094e``, from end
to end: the slice built again and signed off, its recorded figures equal to
``signoff-05``'s. [20] The top built by the same run, its layout and
recorded figures equal to ``top-route-07``'s and ``signoff-09``'s; TNS is
sign-off's sum over the 54 missing endpoints, overflow the global-route
stage's after repair (``make route-report`` pointed at that stage), DRC the
router's one marker. Records of [19] and [20] are in ``signoff-11``.
[21] The slice with the channel budget of 402 ps and -30 ps, and the port
band's hold buffers in its fence (``runs/route-08.rst``); the flow's figures
after the timing ECO, hold with scan_en free; overflow 0 in every global
route. [22] SIGNOFF FAIL on hold alone (-1.2 ps at SS, -0.2 ps at FF, three
endpoints). [23] The top's changes on the old slice views, stopped at global
routing; the slack is the vu_res_ready path's. [24] The flow's functional
figures after the timing ECO, at 12 threads; overflow of the global route
after repair, 4 gcells in a channel. [25] SIGNOFF FAIL on slack, slew and levels (the slice);
clocks, routing, DRC, LVS and IR pass. [26] The hold ECO stage with a 7 ps
margin on ``slice-route-04``'s timing ECO database: 69 buffers, routed clean
(``runs/route-09.rst``). [27] SIGNOFF PASS, on the second run; the first
failed only on the pending row of the slice's slack. [28] Built in a
worktree on the views of ``slice-route-05``; the flow's functional setup
after the timing ECO; the hold ECO's detailed route left 74 markers and the
stage stopped, so the run has no final layout. [29] Revision B's ECO stage on
``slice-route-05``'s final slice, the stage's own timing; no final stage or
sign-off yet. [30] The top on ``slice-route-05``'s views, commits ``8f980a2``
to ``38de052``; the flow's functional setup after the timing ECO (core reset
into slice 3) and its hold at FF with ``scan_en`` free; the hold ECO's route
left 45 markers, routed afresh as well, so the run has no final layout
(``runs/route-10.rst``). [31] A detailed route of ``top-route-09``'s timing
ECO database as written: it stopped with DRT-1231. [32] Revision B's ECO,
final stage, GDS, views and ``make eco-equiv`` (passed), at 3 threads. [33]
SIGNOFF FAIL on the design check alone (the bench's bind into the
accumulator macros); 28 checks pass; recorded. [34] The slice from synthesis
on a new machine, commits ``4536d06`` to ``d9f32f8``; the hold ECO's figures
after its route in a session of its own. [35] SIGNOFF PASS, recorded. [36]
Revision B's ECO on ``slice-route-06``, the stage's own timing over every
path; ``make eco-equiv`` passed. [37] The first run, at ``d9f32f8``, failed
bench, gatesim, coverage and mutants on the masked-write expectation that
had no monitor in sign-off's bench; see ``runs/route-10.rst`` for the run at
``7140d19``. [38] On ``slice-route-06``'s views, commits ``d9f32f8`` to
``40a41c0``; route repair stopped on DRT-1231 at four registers in turn
until its fourth form routed every net afresh in a new session, clean; the
flow's functional figures after the hold ECO (2 buffers, routed clean
after one restart); overflow of the global route stage in the channel strip
between ``u_slice0`` and ``u_vecbuf/u_half1`` (``make route-report``). [39] SIGNOFF FAIL on mutants alone: 25 of 30 (83.3%)
against 85%; the revision B survivor changes only the accumulator write masks;
recorded. [40] Trial sign-off without drc, not recorded: slack (the
command-ready inputs) and the pending electrical row fail, 20 checks pass,
the constraint audit did not end in the session. [41] From route repair on
``top-route-11``'s detailed route (tree, global and detailed route stages
held); route repair aimed slices 0, 1 and 3 one trunk pad later for their
channel inputs and routed clean afresh after two DRT-1231 stops; the flow's
functional figures after the hold ECO (1 buffer); overflow of
``top-route-11``'s global route (``runs/route-11.rst``). [42] SIGNOFF PASS,
recorded, 38 minutes at 8 jobs. [43] The global route stage alone, from
``top-route-11``'s tree stage at 3 threads in a separate worktree, with
fifty rounds of overflow removal; no overflow at the end of either route.
[44] From the global route stage (tree stage held), fifty rounds; the
flow's functional figures after the timing ECO (``vu_res_ready`` into
``u_resbuf``), with the reference register chosen before the SPEF; no
overflow at the end of the global routes, six stale markers outside the
channels (``make route-report`` passes). [45] Trial sign-off of slack,
electrical and routing, not recorded: setup fails on ``vu_res_ready`` into
``u_resbuf``, 146 endpoints; electrical and routing pass. [46] Revision B's
top (``top-route-12``'s layout with revision B's slices): SIGNOFF FAIL on
slack, levels open on the revision B slice; recorded. [47] ``top-route-13``'s
detailed route from route repair on, with the SDC read after the SPEF:
route repair and the timing ECO in a separate worktree with the scripts of
``64ed17f`` (their databases copied into the build folder), the hold ECO
(no change) and the final stage through make; the flow's functional figures
after the timing ECO; no overflow in a macro channel (``make
route-report``). [48] SIGNOFF PASS, recorded, 36 minutes at 8 jobs. [49] The RTL of ``5c4399d`` for the slice
(unchanged from ``d419ec3``), from an empty build folder, 65 minutes at 8
threads; the flow's figures after the hold ECO; the DRC column counts route
repair's one marker (``runs/route-12.rst``). [50] SIGNOFF FAIL on ir, clocks
and electrical, recorded. [51] The slice's views and sign-off's extraction
with the cut layers at zero and at the kit's values: the same SPEF. [52] A
slew step in the hold ECO, stopped on route repair's marker. [53] From an
empty build folder on ``slice-route-07``'s views, about 75 minutes; the
flow's functional figures after the hold ECO. [54] SIGNOFF FAIL on slack,
ir, clocks and levels, recorded. [55] Revision B on ``slice-route-07``,
every path at SS and FF after the ECO; 192 added, 0 moved. [56] SIGNOFF FAIL on ir, clocks and electrical as revision A, mutants open (83.3%), recorded.
[57] Revision B's slices on ``top-route-15``: SIGNOFF FAIL on clocks, power and ir (the last two could not read the slice's report, which its own sign-off was writing), slack and levels open; recorded.
[58] Sign-off's IR script by hand with the SRAMs' powers alone, on the final
layout and on power-stage variants of the macro grid (``runs/route-13.rst``).
[59] The same at the top with the slices and SRAMs alone, on M7 pitches of
5.12 and 4.32 um. [60] The four-state check with registers from Liberty
stand-ins on ``top-route-15`` and ``slice-route-07``: passes. [61] The top
to global route on ``slice-route-07``'s views with the new M7 straps, 6
threads. [62] From its floorplan (the synthesized netlist kept), the hold ECO run three times as
it changed (``79bec04`` is the last: the late port registers lifted, and
``hold_eco2``); the flow's figures after ``hold_eco2``. [63] SIGNOFF FAIL on
port skew (75.2 ps), and on the stale pending rows of ir and electrical,
which pass. [64] SIGNOFF PASS, recorded, 29 minutes at 3 jobs. [65] The
revision B ECO on ``slice-route-08``: its detailed route left 64 markers in
each of its three rounds, and the stage stopped. [66] On ``slice-route-08``'s
views; the flow's figures after the timing ECO and before the hold ECO,
whose route session then stopped with 2 nets unrouted; no final layout.
[67] The SDC read before the wires were estimated chose a reference register
170 ps after the mean; the global route's setup repair ended at -104.0 ps
and its hold repair stopped on RSZ-3009; no layout (``runs/route-14.rst``). [68] Revision B's ECO on
``slice-route-08``, each detailed route in a session of its own: one DRT-1231
restart, no marker; the flow's figures. [69] SIGNOFF OPEN on mutants (25 of
30), every other check passes; recorded. [70] SIGNOFF PASS with
``held_timing`` (mutants 26 of 30), recorded. [71] At 10 threads on
``slice-route-08``'s views; the flow's figures after the second hold ECO.
[72] On the first hold ECO's layout: SIGNOFF FAIL on port skew (50.0 ps) and
levels (the slice's run older than the top RTL change); slack passes. [73]
The slice signed off again on the current bench, SIGNOFF PASS, recorded.
[74] SIGNOFF PASS, recorded; port skew 44.0 ps, IR 1.911%. [75] Revision B's
top: ``top-route-18`` with revision B's slice views and GDS, SIGNOFF PASS,
recorded.
[76] The flat ECO stage on ``top-route-18``'s hold-ECO layout: 447 cells one
flavour faster and 3 hold buffers, from flat timing with ``slice-route-08``'s
netlist and wires, routed with no marker; the flow's figures on the views
after the stage; with the tree to detailed-route stages built again by make
at 10 threads, the detailed route's database came out byte for byte equal to
``top-route-18``'s (``runs/route-15.rst``).
[77] SIGNOFF PASS, recorded; ``make flat-sta`` then met at every mode and
corner (setup +2.9 ps at SS, hold +1.0 ps at FF). [78] Revision B's top:
``top-route-19`` with revision B's slice views and GDS, SIGNOFF PASS, no
cell of the top changed, recorded.

A star marks RTL of that commit run with flow scripts from before they were
committed.

The overflow of the two macro runs is the global router's count after two
congestion rounds, run by hand on the placed slice.

Records
-------

The records in this folder, by title:

- First synthesis and the sizing parameter: cell counts per unit.
- Slice floorplan and placement: the macro arrangement and placed timing.
- Top outline and placement: the L outline and placed timing.
- Bench, throughput and the first mutant runs: the bench, the V-tile layout
  change and the mutant bench.
- Bench, second pass: the mutant survivors and the rate checks.
- Slice clock tree: the tree variants, SRAM clocks, merged gates and chains by
  clock leaf.
- Slice routing, first pass: the south band's overflow and the detailed route.
- Top clock trees and routing, first pass: slice trunks, root delays and the
  channel ports.
- Sign-off, first pass: every check of both levels and its figure.
- Slice routing, second pass: the stacked floorplan, its trials and route
  repair.
- Top routing of the first pass, finished: twenty detailed rounds and a
  sign-off run that ran out of memory.
- Sign-off, second pass: the slice after route repair and the rebuilt top.
- Slice routing, third pass: route repair margins, the timing ECO and the
  slice's passing sign-off run.
- Top, third pass: the port band, port buffers and trunks balanced on the
  slices' views.
- Top routing, fourth pass: functional setup repair and the timing ECO at
  the top, the slice signed off again on a dateless GDS, the top's sign-off
  on its detailed route, the own checks, and two trials (trunk segments and
  a slice RTL change).
- Top routing, fifth pass: SLVT clock delay chains, resistance-aware global
  routes, the slices rebalanced on the routed layout, and an IR trial of a
  denser M8 and M9 grid.
- Top routing, sixth pass: the notch's corner kept clear, an incremental
  route repair, and the recorded sign-off of the final layout.
- make signoff from end to end: both levels from an empty build folder,
  their sign-off runs, the own checks and the top's worst path.
- Closure, first pass: the channel budget and the hold margin of the
  channel inputs, the band's hold buffers, the ready path, the notch and the
  strip over slice 0, and both levels' sign-off.
- Closure, second pass: the hold ECO at both levels, the slice's passing
  sign-off, and the timing ECO's setup guard at the top.
- Closure, third pass: the top's clock branches and its hold ECO's
  detailed route, and revision B's first sign-off.
- Closure, fourth pass: the slices' clocks for the channel inputs, the top
  signed off, flat timing against the views, and the global route's
  overflow rounds.
- Layout of the reset and lane-valid fixes: both levels and revision B laid
  out again from an empty build folder, sign-off at SS for the IR drop, the
  cut resistances compared, and the revision B ECO's shield buffers.
- Closure of the new layout: where each level's IR drop lies, the four-state
  check's race, the slice's port registers and clock nets, its passing
  sign-off, and the top and revision B laid out on it.
- Closure of the new layout, second pass: DONE across an AXI reset, the
  top's spare registers, west-leg tree and reference register, revision B's
  route and mutants, and both revisions signed off.
- Flat timing across the slices' edges: where the views and flat timing
  part, the top's flat ECO stage, and both revisions' tops signed off again.

The pictures in ``runs/pictures`` are drawn by ``make pictures`` from the
placed databases (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``).
