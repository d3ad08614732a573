Top routing, sixth pass: the notch's corner kept clear and an incremental route repair
=======================================================================================

Changes (commits ``b318a51``, ``a425cb6``)
------------------------------------------

- Floorplan: no rows within 5.4 um of the notch's inner corner or 1.08 um
  of its west edge. Every one of the 52 markers that ``top-route-06`` left
  after twenty detailed rounds lay within 2 um of that corner.
- Clock tree and route repair: port registers of ``clk`` whose clock arrives
  more than 30 ps (tree stage) or 35 ps (routed layout) before the mean
  register arrival at SS get RVT alignment buffers on their clock pins
  (``signoff-08``: port skew 51.2 ps against 47.2).
- Route repair is incremental: the routed layout is extracted in a child
  session, the repair's changed nets alone lose their wires, unchanged cells
  stay locked, and the detailed router routes those nets around the kept
  wires. If the router stops because a pin has lost its access point
  (DRT-1231), the stage destroys that cell's wires and starts the route
  again, up to twice, then clears every signal wire (``a425cb6``; this path
  was not reached in this run).

Run ``top-route-07``
--------------------

``make top-final NUM_THREADS=8`` on the files of ``b318a51``, floorplan to
GDS, on the slice views of ``signoff-05``; 2 h 07 min.

=============  ==========================================================
stage          result
=============  ==========================================================
placement      about 12 minutes; the keep-out at the corner is visible in
               the picture of the README
clock tree     29 SLVT delay buffers ahead of ``clk``'s tree (722.4 ps
               against the slices' 701.1 at SS), 40 ahead of
               ``axi_clk``'s; no port register padded (the earliest 11.1
               ps before the mean of 395); the slices' clock pins at
               316.9, 301.0, 329.4 and 335.1 ps; functional setup repair
               to -78.5 ps (25 endpoints, ``u_slice1/pc1_cmd_ready``);
               2,323 hold buffers
global route   slices off the top's registers at SS and FF: slice 0 -79.7
               and -77.4 ps, slice 1 -108.5 and -97.0, slice 2 -53.0 and
               -56.2, slice 3 -52.4 and -51.4; 4, 6, 3 and 3 RVT pads on
               the trunks (predicted worst offset 34.1 ps); setup after
               repair -23.0 ps (8 endpoints, ``u_slice0/pc1_cmd_ready``);
               no hold buffer needed; overflow 67
detail route   0 violations after 8 rounds, 33 minutes (52 after 20
               rounds and 2 h 16 min in ``top-route-06``)
route repair   on the extracted detailed route the slices stood +4.0,
               +26.7, +18.2 and +18.0 ps off the top's at SS and -29.0,
               -19.1, -12.0 and -7.1 ps at FF; 1 pad on slice 0; 2,064
               ``pc`` input ports unbuffered; 2 port registers padded;
               setup repair resized 302 cells and cloned 14; 912 hold
               buffers; 32,802 cells locked, 1,771 nets rerouted; detailed
               route 20 rounds in 24 minutes, **1 marker** left
timing ECO     418 threshold-voltage swaps for setup (54 endpoints left
               under its 9 ps margin; its report: WNS -102.6 ps, see
               ``signoff-11``), 5 for hold
final          72.6% of the core with macros and fill; cells 98.6% RVT,
               0.4% LVT, 1.0% SLVT; 7,341 scan flops at the top
=============  ==========================================================

The one marker is an M2 spacing fault at (174.983, 197.55) um, on a wire of
the bus channel to a cell at (148.5, 202.5) um, against the notch's
obstruction. The obstruction's east edge (x = 175.0 um) falls inside a
global-route cell, whose boundary lies at 174.99 um: the global router
counts that cell as open and gives it a wire that the detailed router can
only place 17 nm from the obstruction. Snapping the obstruction's edges to
the gcell grid is the next floorplan change.

Three of the timing ECO's hold swaps moved clock cells to LVT
(``trunk_u_slice1_1``, ``trunk_u_slice0_2`` and ``port_align_route_1_1``).
The specification's section Threshold voltages keeps clock buffers RVT but
for the delay chains' SLVT; the ECO must leave clock cells alone. Open.

Run ``signoff-09`` (top)
------------------------

``signoff run signoff/gve_top.toml -j 8 --record`` on the final layout of
``top-route-07``, built from the files of ``b318a51`` (``a425cb6`` changed
only route repair's recovery after DRT-1231, which this run did not reach),
alone on the machine but for the own checks below. The machine was replaced before the run's report was read, so
what is known is what its progress showed when last read and the record it
wrote (``runs/signoff.csv``, commit ``c2363c1``):

- passing when last read: lock, size, structure, design, bench, crossings,
  coverage, equiv, placement, grid, gatesim, parasitics, corners, macros,
  power, mutants and rtl; frozen, rebuilt and antenna not applicable.
- open when last read: electrical (6 of 13 items passing), slack (35 of 36),
  routing (4 of 5); failing: lvs (7 of 8 items) and ir (2 of 3). Not yet
  reported when last read: clocks, drc, timing, record and the rest.
- recorded: setup slack -98.6 ps at SS, hold slack +3.1 ps, power
  423.8 mW, wire length 555,570 um, die area 141,471 um2.

The verdict is a SIGNOFF FAIL (lvs and ir had failed). The per-item
figures of slack, lvs, ir, electrical and routing were not read before the
report was lost. Setup at sign-off (-98.6 ps) was first read here as much
worse than the flow's own timing after the ECO; the record of
``signoff-11`` corrects this: the flow's report after the ECO reads -102.6
ps on the same path.

Own checks on this top
----------------------

On the final layout, beside ``signoff-09``:

- ``make scan-sim``: the top's nine chains (39,069 flops) and the slice's
  chains shift with no mismatch.
- ``make clock-report``: cross-level skew +10.7, +11.8, +17.5 and +12.0 ps
  at SS and -23.8, -25.4, -12.5 and -10.6 ps at FF; worst 25.4 ps within
  47.2.
- ``make route-report``: FAIL. The slice has 8 of its 26 overflowing gcells
  in macro channels (as in ``slice-route-03``). For the top the check
  reports "not measured, report disagrees with database": the incremental
  global route of route repair wrote a report of 48 markers while the
  database holds 53. The detailed route's one marker is not at a macro pin.
- ``make flat-sta``, ``make targets`` and ``make xcheck`` were not run on
  this layout: they waited for ``signoff-09``'s report.

Run ``signoff-10`` (slice): ``make signoff`` from an empty build folder
---------------------------------------------------------------------------

The machine was replaced after ``signoff-09``, and its build folder went
with it. ``make signoff NUM_THREADS=8`` on ``1b59b19`` started from an empty
build folder: both levels' synthesis, the slice from floorplan to GDS and
its three views (1 h 50 min from the start), then the slice's ``signoff run
-j 6 --record`` beside the top's flow. The slice's run: **SIGNOFF PASS**, 27
checks passed (frozen, antenna, rebuilt, levels, goals, faults and record
not applicable), 29 minutes; setup +9.4 ps at SS, hold +0.3 ps, 32,925 cells
at synthesis, power 94.8 mW. The figures it recorded equal those of
``signoff-05`` in every row of ``runs/signoff.csv``: the slice's flow
repeats exactly at 8 threads. The top's flow had passed its clock tree stage
and was in its global route when the run was stopped at the session's end
(its tree stage repeated top-route-07's: 29 SLVT delay buffers, the
registers at 722.4 ps); the top's sign-off and the own checks did not run.

The slice's timing ECO moves one SRAM clock buffer, ``clkbuf_sram_40756``,
from RVT to SLVT for hold (its log); the layout is that of ``signoff-05``. Listed
with the top's in ``signoff/pending``.

Next
----

- ``make signoff`` from an empty build folder takes about five hours
  (slice to GDS and views, then the top's 2 h 07 min, then the top's sign-off
  of about 70 minutes); start it first in a session.
- Notch obstruction edges on the gcell grid.
- The timing ECO must leave clock cells' threshold voltage alone.
- The route report's comparison after an incremental global route.
