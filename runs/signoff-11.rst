make signoff from end to end
============================

Run ``signoff-11``
------------------

``make signoff NUM_THREADS=8`` on commit ``38a094e``, from an empty build
folder on a new machine, alone on it. Its steps and their times:

=================  ============  ==========================================
step               time          result
=================  ============  ==========================================
synthesis          2 minutes     both levels
slice flow         1 h 43 min    floorplan to GDS and the three views
slice sign-off     23 minutes    beside the top's flow: **SIGNOFF PASS**,
                                 27 checks passed (frozen, antenna,
                                 rebuilt, levels, goals, faults and record
                                 not applicable); setup +9.4 ps at SS,
                                 hold +0.3 ps, power 94.8 mW
top flow           2 h 08 min    floorplan to GDS on the slice's views
top sign-off       60 minutes    SIGNOFF FAIL, below
own checks         after it      below
=================  ============  ==========================================

Both levels' flows repeat their earlier runs at 8 threads: the slice's
recorded figures equal ``signoff-05``'s, and the top's recorded figures
equal ``signoff-09``'s in every row of ``runs/signoff.csv`` (``--record``
left the file unchanged). The top's stages printed the figures of
``top-route-07`` (29 SLVT delay buffers, predicted worst slice offset 34.1
ps, first detailed route clean, 32,802 cells locked and 1,771 nets routed
again in route repair, 1 marker after it, 418 flavour changes in the timing
ECO). The top's layout is therefore that of ``top-route-07``, and this run
gives the per-item figures that ``signoff-09`` lost with its machine.

Top sign-off
------------

``signoff run signoff/gve_top.toml -j 8 --record``: SIGNOFF FAIL, 22 checks
passed; failed: ir, drc and lvs; open: routing, slack, clocks and
electrical.

ir, drc and lvs fail only on their pending rows: each reports "nothing
fails under the pending row: remove the row", and every other item of the
three passes. The rows are removed, and ``signoff run --only lvs,ir`` (its
own output folder) on the same layout with them removed passed both:

- lvs: 7 of 7 items; 0 of 39,342 nets open, 0 shorts, 0 ports without their
  label, no wire, via or pin of the database missing from the GDS.
- ir: VDD 1.905% (13.3 mV, in ``u_slice3``), VSS 2.237% (15.7 mV, in
  ``u_slice2``), against the top's 2.4%. The denser M8 and M9 grid of
  ``3e26e2c`` meets the top's share on both rails. With the slice's 0.569%
  and 0.538% (``signoff-05``) the sums are 2.474% and 2.775%, against 3%.
- drc: 3 of 4 items passed in the full run; the fourth was the pending row.
  The deck ran on 292 of the die's 1,458 windows (its sample).

The open items:

- slack: setup -98.6 ps at SS in the functional mode; 54 of 18,081
  endpoints miss, by 3.735 ns in all, every one from the input ``vu_res_ready``
  into ``u_resbuf``'s ``vu_res_data`` registers. Hold +3.1 ps, met. See
  The ready path below.
- electrical, 7 of 13 items open: slew over 0.32 ns on 8 pins at SS (worst
  0.458 ns, ``u_tree/load_slew17212/A``), on 6 at TT and 7 at FF (worst
  0.349 and 0.360 ns, ``clone17288/A``, the ready path's return wire), in
  both modes; and ``port_buffers``: 2,061 ``pc`` input ports meet slice pins
  with no buffer between, since route repair removes those buffers (record
  of ``top-route-07``, section Changes, and ``flow/gve_top/route_repair.tcl``,
  Channel inputs straight to the slices).
- clocks, 3 of 16 items open: port skew 48.0 ps at SS against 47.15
  (``u_resbuf/vu_res_data[173]`` at 801.1 ps, the mean 753.0; 36 of 423
  port registers over); clock slew 64.4 ps at TT against 60 at
  ``u_split/spare1_data[115]`` (3 of 7,343 clock pins), in both modes.
- routing, 1 of 5 items open: one M2 spacing marker, ``net17221`` against
  the notch's obstruction at (174.992, 197.559) um.

The ready path
--------------

The worst path, from sign-off's ``setup.rpt`` (func, SS) and the positions
in the final database:

=======================================  =========  ==============
point                                    delay, ps  place, um
=======================================  =========  ==============
reference register's clock (late)        810.2      \-
input delay                              470.0      \-
``vu_res_ready``, with its wire          75.2       (0.0, 157.9)
``input2133`` (BUFx12f)                  27.2       (54.5, 190.9)
``u_resbuf/place13253`` (BUFx2)          24.5       (55.7, 192.0)
``u_resbuf/_2693_`` (NOR2x1p5)           20.2       (56.3, 192.8)
``u_resbuf/place12165`` (BUFx10)         36.5       (55.8, 192.5)
``clone17288`` (BUFx4), with its wire    206.8      (5.9, 163.1)
``u_resbuf/_3511_`` (AOI21), to D        19.8       (4.0, 163.9)
capture clock (early)                    699.2      \-
=======================================  =========  ==============

The output registers ``vu_res_data`` spread from the west edge, where
their ports lie (y 158 to 212 um), up to 57 um east of it; the captured
register ``vu_res_data[19]`` lies at (3.1, 163.4) um, beside its port. The
port's buffer and the ready gate lie about 55 um east and 35 um north of
the port, at the east side of that spread, beside the OR gates of
``u_resbuf``'s other ready logic that the same buffer drives. For the
registers at the west edge the path runs out and back: 75 ps in the port's
wire and about 190 ps in the return wire beyond the BUFx10 (the setup
repair's clone ``clone17288`` sits at the far end of that wire), whose slew
at ``clone17288/A`` is also the electrical item's worst at TT and FF. The
launch reference register's clock, late-derated, stands 111 ps after the
capture register's, early-derated. The flow's own report after the timing ECO
(``build/gve_top/reports/timing_eco.rpt``) reads -102.6 ps on the same
path, WNS -102.6 ps, TNS -3,949.1 ps.

Correction: the record of ``top-route-07`` read the ECO's log line "54
endpoints under 9 ps of setup slack" as the 54 endpoints lying within 9 ps.
The line counts endpoints below the ECO's margin of 9 ps, and the flow's own
figure after the ECO was -102.6 ps. The flow and sign-off agree within 4 ps
(sign-off's reference register differs); there is no gap to explain.

Own checks
----------

On this layout:

- ``make scan-sim``: every chain of both levels shifts with no mismatch.
- ``make xcheck``: no control output unknown after reset, on the RTL and
  the synthesized netlists.
- ``make flat-sta``: every net annotated; func setup -120.6 ps at SS
  (TNS -6,591.0 ps; worst ``u_resbuf/vu_res_data[19]``, the path above) and
  +68.6 ps at FF; hold -16.6 ps at SS (``u_slice2/u_sched0/skid_full``, TNS
  -134.6 ps) and -12.2 ps at FF (``u_slice3/u_accum1/data_q[24]``, TNS
  -517.1 ps), the same in shift, whose setup is +2,693.8 ps at SS. The
  slices' hold misses are seen only flat: sign-off times the slices by
  their views.
- ``make targets``: passed. Utilization 54.9% slice and 52.4% top; widest
  channel 10.044 um; SLVT 1.89% and 2.40% of cells; IR drop VDD 0.569% +
  1.905% = 2.474% and VSS 0.538% + 2.237% = 2.775%.
- ``make clock-report``: cross-level skew +10.7, +11.8, +17.5 and +12.0 ps
  at SS and -23.8, -25.4, -12.5 and -10.6 ps at FF (as on
  ``top-route-07``).
- ``make route-report``: FAIL for the top's overflow, "not measured, the
  report is missing". On this clean build the route repair's incremental
  global route writes no congestion report and prints no congestion table,
  while the database keeps the global-route stage's 53 markers; the report
  of 48 markers that ``top-route-07`` compared was left in its build folder
  by an earlier trial. The script, pointed at the global-route stage's own
  database, report and log (``ROUTE_ROOT``), measures that route: 53
  markers on 52 overflowing gcells, overflow 69, 43 of them in macro
  channels (38 between ``u_slice0`` and ``u_vecbuf/u_half1``, the 12.7 um
  strip under the west leg's SRAMs; 5 between ``u_slice0`` and
  ``u_resbuf/u_high_lanes``). The detailed route after it ended clean. The
  slice keeps 8 of its 26 overflowing gcells in macro channels, as in
  ``slice-route-03``; no router marker lies at a macro pin at either level.

Next
----

- The ready path: the ready gate's fan-out to the ``vu_res_data``
  registers at the west edge starts 55 um east of them; place the port's
  buffer at the port and split the select tree by register group, and judge
  it at global route.
- Keep a buffer at every ``pc`` input port (``port_buffers``), placed at
  the port, and meet the slices' input budget another way.
- Notch obstruction edges on the gcell grid (the one M2 marker).
- The timing ECO must leave clock cells' threshold voltage alone.
- The route report's overflow after an incremental global route: the
  router gives none, so the stage must measure it, or the check stays
  "not measured".
