Layout of the reset and lane-valid fixes, both levels and revision B
=====================================================================

Runs ``slice-route-07``, ``top-route-15``, ``eco-04``, ``signoff-18``, ``signoff-19``, ``signoff-18b``, ``signoff-19b``, ``own-17``, ``cut-compare`` and ``slew-trial``
------------------------------------------------------------------------------------------------------------------------------------------------------------------------

This pass lays out the RTL of ``5c4399d`` from an empty build folder: the
top's port handshakes drop with the logic behind them and the done events
survive a core reset, the slice keeps eight lane-valid registers, revision B
holds a descriptor slot until its last group has been sent, and the slice's
M5 straps stand 2.16 um apart for the drop at SS. Every stage now sets the
cut layers' resistance as it loads the database. No level is signed off.

Run ``slice-route-07`` (``c39ff89``, 8 threads)
-----------------------------------------------

Floorplan to views in 65 minutes. The global route had no overflow (M5 at
32.4% with the denser straps). Route repair's detailed route left one
marker, a spacing of ``net218`` to a VDD rail on M3 at (8.1, 5.65) um, which
``make route-report`` counts outside the macro pins and sign-off's routing
and DRC checks do not flag. The timing ECO made 510 flavour changes and the
hold ECO added 5 buffers: setup +31.8 ps and hold +18.9 ps at SS, +7.0 ps at
FF on the flow's extraction. 44,724 placed cells.

Sign-off ``signoff-18``: SIGNOFF FAIL, 25 checks pass (slack, routing, drc,
lvs, equivalence and bench among them), recorded.

==========  ==========================================  ===================
check       figure                                      limit
==========  ==========================================  ===================
slack       setup +13.8 ps at SS (``pc0_cmd_ready``),   0
            hold +8.3 ps at FF
ir          VDD 0.703% (4.43 mV), VSS 0.664% (4.18 mV)  0.6% at SS
            at the right-hand accumulator SRAMs
clocks      port skew 50.1 ps; clock slew 61.9 ps at    47.15 ps; 60 ps
            TT on the lane-valid registers' leaf
electrical  slew 325.6 ps at 5 pins of one net          320 ps
            (``u_accum1/data_q[104]``'s QN)
==========  ==========================================  ===================

The denser M5 straps did not bring the drop at SS under 0.6%: its worst
points are the accumulator SRAMs at the slice's east edge, which the M5 macro
grid (1.35 um) and the M6 pins feed, not the rows between core straps.

Run ``cut-compare``: cut resistances in the slice's views
----------------------------------------------------------

The slice's SS and FF views were written twice from ``slice-route-07``'s
final layout, once with the cut layers at the kit's RC table values (the
flow) and once with every cut layer at zero (as before ``c39ff89``), and
sign-off's own extraction script was repeated the same two ways. Every SPEF
is byte for byte the same beyond its header, and so are both Liberty views
and the latency files (345.8 ps at SS, 200.0 ps at FF). The extraction with
the kit's rules file takes no via resistance from the cut layers, so the
views, latencies, hand-off SPEF and clock report were never optimistic on
that account. The flow still sets the values before every extraction, as
sign-off does.

Run ``slew-trial``: slew repair in the hold ECO
-----------------------------------------------

A step in the slice's hold ECO buffered each net over 95% of the 320 ps
limit (one, ``u_accum1/_0670_``) with a ``BUFx4``. Its detailed route then
kept route repair's marker on ``net218`` through three routes of that net
afresh, beside the driver and at the centre of the net's pins alike, and the
stage stopped on it. The step is not in the flow; the slew miss stays.

Run ``top-route-15`` (``72d4e23``, 8 and 12 threads)
----------------------------------------------------

Floorplan to GDS in about 75 minutes on ``slice-route-07``'s views. Route
repair aimed the slices 38.7 to 39.4 ps after the top's registers at SS,
because their channel inputs lacked 33.6 to 48.4 ps (from -29.4 ps on
``u_slice0``): in this slice the input ``pc0_cmd_ready`` meets a scheduler
clock gate, whose clock pin stands 206 ps before the reference register,
after two hold buffers. Aimed later, slice 3's ``seg_ready`` output reached
``u_split`` 26.9 ps late. The timing ECO made 1,071 flavour changes and left
135 endpoints under its 5 ps margin. 36,333 placed cells.

Sign-off ``signoff-19``: SIGNOFF FAIL, 25 checks pass (routing, drc, lvs,
electrical, equivalence, bench 16 of 16, mutants 93.3% and 95% in control,
coverage 100%), recorded.

==========  ==========================================  ===================
check       figure                                      limit
==========  ==========================================  ===================
slack       setup -26.9 ps at SS, 107 of 18,087         0
            endpoints (``u_slice3/seg_ready`` into
            ``u_split``); hold +4.0 ps at FF
ir          VSS 2.663% (16.8 mV, in ``u_slice2``);      2.4% at SS
            VDD 2.267%
clocks      port skew 53.1 ps at SS, 48.6 ps at TT,     47.15 ps
            on ``u_vecbuf``'s beat address registers
levels      the slice's sign-off fails                  \-
==========  ==========================================  ===================

Own checks ``own-17``
---------------------

``make scan-sim`` passes (every chain of both levels). ``make route-report``
passes. ``make clock-report``: 38.2 ps of cross-level skew at SS (slice 3),
within 47.2 ps. ``make targets`` fails on the slice's utilization (55.9%)
and the VSS sum (0.664% + 2.663% = 3.326%); VDD sums to 2.970%.
``make xcheck-final`` times out on the final netlists: the tile of the check
never ends after 4,000 cycles, where the synthesized netlists pass (``make
xcheck``); not yet traced.

Run ``eco-04`` and ``signoff-18b`` (``4eb0455``)
------------------------------------------------

Revision B on ``slice-route-07``. The first ECO hung the new gates on old
nets directly: the accumulator's ``sum_last`` register then drove 16.5 fF at
264 ps of slew, and its sign-off missed setup by 47.7 ps on the drain's FIFO
path, with ``rst_n`` meeting new logic without its port buffer. With a buffer
for the new loads beside each old driver (44 nets) and port sources taken
after their buffers, ``eco-04`` added 192 cells and moved none (519 removed,
512 of them tie cells), and read every path at SS at setup +7.2 ps and hold
+15.7 ps, at FF hold +6.0 ps. The ECO netlist is equivalent to the patched
RTL (``eco-equiv``).

Sign-off ``signoff-18b``: SIGNOFF FAIL on ir, clocks and electrical, each
with revision A's figure (the slew, the drop at the accumulator SRAMs, and
port skew 47.7 ps and clock slew 62.1 ps on the lane-valid registers' leaf),
and mutants open at 83.3% with revision B's known survivor (``slice_accum.v``
line 167, the kept-lane mask of the write masks, which show at no port). 25
checks pass: slack (setup +7.2 ps at SS, hold +8.2 ps at FF), frozen (192
added, 0 moved, the named exceptions only), equivalence, bench, coverage,
gatesim, drc and lvs among them. Recorded.

The revision B slice view's ``res_lane_valid`` arcs now stand within 1 ps of
revision A's (273.7 against 272.8 ps in the first entry of the SS table),
where ``signoff-16b``'s view had put them 237 ps later.

The top's placement
-------------------

``make pictures`` on ``top-route-15`` (``runs/pictures/gve_top_placed.png``)
shows the split and the tree in the west leg and the bus channel's cells
only as far as slice 2, so slice 3's ``seg_ready`` crosses the whole
channel: six repeaters and 256 ps of wire at SS before ``u_split``'s select
logic, on the path that misses by 26.9 ps.

Sign-off ``signoff-19b``: revision B's top
------------------------------------------

Revision B's slices on ``top-route-15``'s layout, nothing of the top
changed (frozen passes). SIGNOFF FAIL: setup -31.2 ps at SS on the same
``seg_ready`` path as revision A (129 endpoints, 1.84 ns in all), the
slices' ``res_lane_valid`` outputs off the list; port skew 53.1 ps as
revision A; levels open on the revision B slice. Hold +4.0 ps at FF; bench,
equivalence, drc, lvs and 20 other checks pass. Its power and ir checks
stopped on a missing report of the revision B slice, whose second sign-off
had emptied its folder while this run read it: run the slice's sign-off to
its end before the top's, as ``make signoff`` orders them.
A run of power and ir alone on the same layout (own output folder): power
passes (409.4 mW); ir fails on VSS, 2.663% at SS, as revision A's top.

Next
----

- The slice's drop at SS sits at the accumulator SRAMs on its east edge:
  their M5 macro grid and the M6 pins above them, not the core straps.
- Slice 3's ``seg_ready`` crosses the bus channel; the slices' command-ready
  inputs need 33.6 to 48.4 ps that only their clocks can give. Both meet in
  slice 3's clock aim.
- The top's VSS drop at SS (2.663% against 2.4%) is in ``u_slice2``.
- Port skew at both levels and the clock slew of the lane-valid registers'
  leaf.
