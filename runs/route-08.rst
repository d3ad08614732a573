Closure, first pass: channel budget, band, ready path and channels
=====================================================================

Runs ``slice-route-04``, ``top-trial-08``, ``top-route-08`` and ``signoff-12``
----------------------------------------------------------------------------

This pass takes the misses of ``signoff-11`` at their causes. The slice was
built again from its floorplan on ``8295cb6`` at 8 threads and signed off
(``slice-route-04``, ``signoff-12``). The top's changes were first tried to
global routing on the old slice views (``top-trial-08``), then the top was
built on the new slice views at 12 threads (``top-route-08``).

Channel budget and hold in context
----------------------------------

Flat timing of ``signoff-11`` read every slice hold miss on a channel input.
The same endpoints in the slice alone and at the top:

=====================================================  =========  ======  ========
path                                                   corner     slice   flat
=====================================================  =========  ======  ========
``pc4_cmd_ready`` to ``u_slice2/u_sched0/skid_full``   SS         +43.3   -16.6
``pc7_rdata[24]`` to ``u_slice3/u_accum1/data_q[24]``  FF         +23.6   -12.2
=====================================================  =========  ======  ========

Flat, the input's reference register and the capturing register are both
clocked through the top's trunk (about 410 ps at SS), the first early and the
second late, so the derate opens about a tenth of the trunk between them
(probe of the flat session, ``report_checks -format full_clock_expanded``).
The slice alone sees none of it. The top's view-based sign-off read the same
paths 20 to 28 ps better than flat timing (+3.5 and +15.5 ps).

The slice's channel ports now take 402 ps (377 for the top and 25 for the
band's buffer and wire), and its channel inputs a minimum delay of -30 ps.
A first try at -50 ps (the SS figure) was stopped at global routing: hold
repair sized its buffers for FF, and the channel inputs read -121.6 ps of
setup at SS (``pc0_rdata[193]``). The derivation is in the specification's
section Port budgets.

Hold buffers outside the band's fence
-------------------------------------

With -30 ps the tree stage added 2,441 hold buffers, and the first global route
overflowed in 59 gcells, all along the top rows of the port band (y 11.4 to
13.7 um). Hold repair puts its buffers in no group, so legalization placed
those of the band's paths just outside the fence. A chain of hold buffers whose
other cells all belong to a fenced group now joins that group before
legalization (``join_fence_hold_buffers``): 2,952 buffers at the tree stage,
18 at global routing and 132 in route repair.

===========================================  ==============  ==============
slice                                        signoff-11      signoff-12
===========================================  ==============  ==============
first global route, overflow                 3               0
route repair's global route, overflow        26 (8 in        0
                                             channels)
wire length                                  392,374 um      348,485 um
detailed route markers                       0               0
setup, SS                                    +9.4 ps         +19.9 ps
hold                                         +0.3 ps         -1.2 ps (SS)
power                                        94.8 mW         94.5 mW
===========================================  ==============  ==============

The slice's sign-off (``signoff run signoff/gve_slice.toml -j 3 --record``):
SIGNOFF FAIL, 27 checks passed, failed: slack only.

    fail hold/func/SS: -0.001162 ns (at least 0), u_stage/u_sram.u_macro/rd_out[8]
      to u_sched0/g_data[0].word[8]$_DFF_P_/D; 2 of 16861 endpoints miss
    fail hold/func/FF: -0.000165 ns (at least 0), u_drain/entry1_data[1124]$_DFF_P_/QN
      to u_sched0/group_rd_age[10]$_SDFFE_PN1N_/SI; 1 of 16861 endpoints miss

The timing ECO no longer moves clock cells to a faster flavour, which on
``signoff-11`` had mended an SRAM path by speeding the SRAM's own clock buffer,
and its flavour swaps find no slower twin on these paths. They need a hold
buffer placed and routed by ECO, which is not yet a stage of the flow.

The route report stage also read the previous build's congestion report: the
global router leaves an earlier report in place when it ends without overflow.
Each routing stage now removes its own reports before it runs.

The top
-------

Changes, each at its cause:

- Channel ports: the 4,344 port buffers stand in the band straight under their
  pins (at most 0.05 um across), fixed and dont_touch, and route repair no
  longer removes them. The timing ECO skips dont_touch cells (its first run on
  this layout stopped with ODB-0368 on ``input1347``).
- ``vu_res_ready``: its buffer stands at the pin, and the two gates that it
  drives (``u_resbuf/_2693_`` and ``_2698_``) are copied into each 16 um square
  of their loads (8 and 7 squares for 257 and 267 loads).
- The notch's edges lie on the global router's 0.57 um grid (174.99 and
  179.55 um), and the row just under it goes.
- The west leg's SRAMs stand near the north edge, their south edges on a
  multiple of 4.56 um (173.28 um), so the strip over slice 0 is 19.9 um
  instead of 12.7.
- Scan chains' long wires are buffered by length after stitching and in route
  repair (``repair_design -max_wire_length 150``).
- Clock leaves drive at most 16 sinks within 40 um.
- The timing ECO's hold pass skips cells that drive a clock net; in its first
  run it slowed the SLVT delay chain ``clk_delay_0_*``.

===========================================  ==============  ==============
top                                          signoff-11      top-route-08
===========================================  ==============  ==============
global route after repair, overflow          69 on 52        10 gcells,
                                             gcells, 43 in   4 in channels
                                             channels
first detailed route markers                 0               0
route repair markers                         1               0
vu_res_ready path at global route            about -100 ps   -0.1 ps
flow setup after the timing ECO (func)       -102.6 ps       -29.4 ps
flow hold after the timing ECO               +3.7 ps         -7.0 ps
===========================================  ==============  ==============

The four overflowing gcells left in channels lie over the south-east corner
of ``u_vecbuf/u_half1`` (x 47.9 to 48.5 um, y 173.3 to 175.0 um), where the
SRAM's M6 straps leave 2 to 6 horizontal tracks. The flow's worst setup path
after the timing ECO runs from ``u_slice3/seg_ready`` across the bus channel
to ``u_split/spare0_data``.

The top's sign-off
------------------

``signoff run signoff/gve_top.toml -j 8 --record`` on ``top-route-08``
(``signoff-12``): SIGNOFF FAIL, 26 checks passed. Clocks (16 of 16: port skew
and clock slew now pass), routing (5 of 5), DRC, LVS (7 of 7), IR and the
channel port buffers pass; the M2 marker at the notch is gone. Failed: slack,
electrical, and levels, since the slice that the top uses is not signed off:

    fail setup/func/SS: -0.033206 ns (at least 0), vu_vec_valid to
      u_vecbuf/beat_address[4]$_SDFFE_PP0P_/D; 65 of 18082 endpoints miss, by 1.014 ns in all
    fail hold/func/FF: -0.007014 ns (at least 0), u_resbuf/last_lanes0[3]$_DFFE_PP_/QN
      to u_ctrl/info_last_group[0]$_DFFE_PP_/SI; 8 of 18078 endpoints miss, by 0.02036 ns in all
    fail slew/func/SS: 8 pins over; worst wire13567/A 0.4641 ns (at most 0.32)

The vector port's valid now enters beside the vector buffers, which stand at
the north of the west leg, and its logic lies beyond them: the same out-and-back
shape that the ready path had, for another port. ``wire13567`` is a BUFx16f
at the end of a 145 um stretch of the slices' ``seg_data`` bus that the
wire-length repair (150 um) left; the bound is too long for that wire's layer.

Own checks on this layout: ``make scan-sim`` and ``make xcheck`` pass;
``make targets`` fails on the slice's utilization, 55.6% against 52% within 3
points (the extra hold buffers); the top's 52.5%, SLVT (2.05% and 4.39%) and IR
(2.468% and 2.769%) pass;
``make clock-report``: cross-level skew within 20.7 ps; ``make route-report``:
the slice passes, the top has 4 gcells in a channel (above); ``make flat-sta``:

======  ======  =========  ==========  ========  ========
mode    corner  setup      setup TNS   hold      hold TNS
======  ======  =========  ==========  ========  ========
func    SS      -49.1      -3,911.3    -2.5      -9.5
func    FF      +196.9     0           -7.0      -81.2
shift   SS      +2,728.5   0           -2.5      -9.5
shift   FF      +3,155.6   0           -7.0      -81.2
======  ======  =========  ==========  ========  ========

No channel input misses hold flat any more (``signoff-11``: -16.6 ps and
-12.2 ps, TNS -134.6 and -517.1 ps). Of the remaining flat hold misses, 17
lie inside the slices at FF, down to -4.5 ps (``u_slice1/u_sched0/
group_rd_age[10]``, -0.2 ps in the slice alone).

Next
----

- Run the slice's hold ECO stage through make and sign-off; it takes the
  slice's views with it, so the top follows.
- Give ``vu_vec_valid`` the ready path's treatment (buffer at the pin, select
  gates copied by place), and check every ``vu_`` input for the same shape.
- Bound the wire-length repair by the wire's layer, not one 150 um figure.
- Move the four gcells off the SRAM corner: the straps over ``u_vecbuf``
  leave 2 to 6 horizontal tracks there.
- Revision B's ECO stage on the routed slice, its sign-off configurations and
  the hand-off views are not in the flow yet.
