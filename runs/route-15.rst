Flat timing across the slices' edges: the top's flat ECO
========================================================

Runs ``top-route-19``, ``signoff-28`` and ``signoff-29``
----------------------------------------------------------

``top-route-18`` passed sign-off on the slice's timing views (``signoff-26``)
but missed flat timing (``make flat-sta``, ``f75ce90``): setup -30.9 ps at SS
(TNS -695.1 ps) and hold -5.3 ps at FF. This pass finds where the views and
flat timing part, adds a stage to the top's flow that judges the paths across
the slices' edges flat, and signs the result off at both revisions.

Where the views and flat timing part
------------------------------------

The worst setup path, ``u_split/seg_data[55]`` into slice 3's
``u_stage/seg_data_q[55]``, timed three ways at SS on the same layouts
(``sta`` sessions on sign-off's netlists, SPEFs and effective SDC):

=====================================  =========  ============================================
timing                                 slack      note
=====================================  =========  ============================================
top on the slice's SS view             +17.5 ps   setup arc -137.3 ps (scalar)
flat, 5% derate on both levels         -30.9 ps   ``make flat-sta``
flat, no derate anywhere               +78.3 ps   the derate costs the path 109 ps in all
=====================================  =========  ============================================

Without derate the slice's part of the path is 181 ps of data (four input
hold buffers and a port buffer) against 319.7 ps of clock latency to the
register; the view holds 137.3 ps between them where flat timing, derate
left out, holds 113.8 ps. Two causes share the 48.4 ps:

- ``write_timing_model`` leaves out ``set_timing_derate``: a view written
  from the same session with the derate set and with it at 1.0 differed
  only in the library's name. The 5% over the slice's 181 ps of data and 319.7 ps of clock is
  about 25 ps.
- The view's setup and hold constraints are scalars taken at an ideal input
  slew. The top's last repeater reaches slice 3's pin with 78.6 ps of slew
  at SS, and the slice's first hold buffer (BUFx2) then takes 70.3 ps with
  the wire instead of 46.9 ps. A view written with ``set_input_transition
  -max 80 -min 10`` on that pin gave -111.3 ps instead of -137.3 ps.

At FF, slice 3's ``res_data[32]`` reached ``u_tree``'s FIFO register
13.7 ps earlier flat than through the view's clock-to-output arc (+7.5 ps on
the view, -5.3 ps flat).

The flat ECO stage (``bc4700e``)
--------------------------------

The views cannot carry a slew-dependent constraint, so the top's flow now
times these paths flat in a stage between the hold ECO and the final stage
(``flow/gve_top/flat_eco.tcl``). It extracts the routed top in a session of
its own, writes the netlist and the constraints as the session holds them,
and runs ``sta`` sessions with the slices' final netlists and the SPEFs of the
slice's view stage (``flow/gve_top/flat_eco_sta.tcl``, loading shared with
``make flat-sta`` in ``flow/lib/flat_timing.tcl``):

1. at SS, functional mode: the top's cells on each setup path with one end
   in a slice and under 5 ps move one flavour faster, in rounds (registers,
   clock gates and dont_touch cells other than the channel port buffers
   keep their masters);
2. at FF, then at SS, both modes: swaps on a hold path into a slice under
   2 ps are undone, and the crossing hold paths still under 2 ps are listed;
3. in the layout, the swaps are made through the timer, and each listed
   register's hold uncertainty is raised by its view slack less its flat
   slack, so that the top's hold ECO, run next, sees the flat slack and
   buffers it.

On ``top-route-18``'s hold-ECO layout (``top-route-19``):

==================================  ==================  ==================
crossing paths                      before              after
==================================  ==================  ==================
setup at SS, flat                   -30.9 ps, 72 under  +5.3 ps, 0 under
hold at FF, flat                    -5.3 ps, 3 under    (3 buffers)
cells one flavour faster            \-                  447 (443 LVT, 4 SLVT)
swaps undone for hold into a slice  \-                  0
==================================  ==================  ==================

The three hold misses were ``u_tree/input_path[3].fifo_in[32]``, ``[4]`` and
``[2]`` (-5.3, -0.1 and +1.4 ps flat; +7.5, +9.1 and +12.0 ps on the views).
Their registers took 20.8, 17.2 and 18.6 ps of hold uncertainty, the hold ECO
put a BUFx2 before each (setup there over 550 ps), and its route of the 6
changed nets ended with no marker and no restart. The flow's own figures on
the views after the stage: setup +8.3 ps at SS, hold +2.5 ps at FF with the
raised uncertainties.

The top's stages from the tree to the detailed route were built again by
make at 10 threads in this pass, since the build folder's tree stage came
from an interrupted run at 12 threads: the detailed route's database came
out byte for byte equal to ``top-route-18``'s, so route repair, the timing
ECO and the hold ECO stood, and the flat ECO and final stages ran on it.

Sign-off and flat timing
------------------------

==============================  ===============  ===============
check                           ``signoff-26``   ``signoff-28``
==============================  ===============  ===============
setup at SS                     +5.1 ps          +5.1 ps
hold at FF                      +1.0 ps          +1.0 ps
port skew at SS (clk)           44.0 ps          44.0 ps
clock slew at TT                43.8 ps          43.8 ps
IR drop at SS, VDD and VSS      1.841%, 1.911%   1.841%, 1.911%
worst slew at SS                298.1 ps         298.1 ps
power                           410.7 mW         410.7 mW
verdict                         SIGNOFF PASS     SIGNOFF PASS
==============================  ===============  ===============

The worst paths on the views are the top's own (``scan_in[7]`` into
``u_tree``, and ``u_tree``'s level-1 carry into a FIFO scan input), which
the stage does not touch. ``make flat-sta`` on ``top-route-19`` with
``slice-route-08``:

======  ======  ==========  ==========  ========  ========
mode    corner  setup WNS   setup TNS   hold WNS  result
======  ======  ==========  ==========  ========  ========
func    SS      +2.9 ps     0           +3.7 ps   met
func    FF      +190.1 ps   0           +1.0 ps   met
shift   SS      +2515.8 ps  0           +3.7 ps   met
shift   FF      +3187.9 ps  0           +1.0 ps   met
======  ======  ==========  ==========  ========  ========

The worst flat setup path is ``pc6_cmd_ready`` through its port buffer (now
SLVT) into slice 3's scheduler clock gate: +5.3 ps in the stage, +2.9 ps in
the check, whose SDC refers the port delay to sign-off's reference register,
3.1 ps later than the flow's.

Revision B's top is ``top-route-19``'s layout with revision B's slice views
and GDS. ``signoff-29``: SIGNOFF PASS, no cell of the top changed, with the
same figures as ``signoff-28``.

Own checks
----------

On ``top-route-19`` with ``slice-route-08`` and revision B's slices: ``make
scan-sim`` (9 chains at the top, 2 in the slice), ``make xcheck``, ``make
xcheck-final`` and ``make xcheck-revb`` (262 cycles, no control output
unknown), ``make route-report``, ``make clock-report`` (cross-level skew at
most 15.6 ps) and ``make flat-sta`` pass, and ``make views`` wrote the
hand-off views of all four layouts. ``make targets`` fails on the slice's
utilization alone (56.3%); the top's SLVT share is 3.43%.

``make scan-sim-revb`` failed on the order files, not on the netlists:

::

    scan_chains: FAIL chain 0 counts 3969 flops in u_slice0 chain 0, whose order file lists 3974
    scan_chains: FAIL chain 0 holds 4850 flops, its header says 4845

Revision B's ECO adds five flops to the slice's chain 0, and revision B's top
took revision A's top order, whose block entries carry revision A's chain
lengths. Revision B's top now takes that order with revision B's slice chain
lengths (``scripts/revb_chains.py``: chains 0, 2, 4 and 6 grow by 5), and the
shift simulation passes on all 9 chains of the top and 2 of the slice.

Not run or open
---------------

- The slice's utilization (56.3%) is unchanged: this pass changed no slice.
  Counted on ``slice-route-08``'s final database: standard cells 6,587 um2
  and macros 3,429 um2 over a core of 17,779 um2; the hold buffers take
  514 um2, and 4,011 of the 4,853 that the hold repair named ``hold*`` (292
  um2, 1.6 points) lie on buffer chains from the input ports, for the input
  hold budgets.
- The stage's 5 ps setup margin on crossing paths left 2.9 ps in the check
  where the port budgets' reference register differs.
