===============================
Haven-GVE integration notes
===============================

The engine's top level, ``gve_top``, is an L-shaped die. Its south leg carries
the four hardened slices, ``u_slice0`` to ``u_slice3``, and its west leg carries
the top's own logic and its four SRAMs. The notch in the northeast corner is
left for the HBM subsystem's sideband and thermal controller. Ports,
registers and timing at the pins are specified in "Haven-GVE interface".

Outline
=======

The outline is derived in the floorplan script from two inputs: the slice's
size, read from its abstract, and the top's own cell area after scan
replacement. The west leg keeps the plan's width of 175 um and grows in height
until its logic and SRAMs fill 54% of its core, with 10% allowed for repair
buffers and taps. The bus channel keeps its 26 um, and the notch takes the rest
of the height east of the leg, so it is never smaller than the plan's 303 by
64 um.

The figures in these notes come from the flow run on the slice abstract of
123.876 by 148.23 um, written from the slice's first placement (31,044 cells at
synthesis, against the 26,000 of the plan), and on the top's synthesis of
20,421 cells (4,082 um2 after scan replacement, of which the adder tree is
2,872 um2), against the 14,000 cells of the plan. Both make the die larger than
the plan's 478 by 222 um. The west leg is 110.70 um high instead of 90 um. All
coordinates are in um from the die's southwest corner.

===================  ===========================================  ===========================
region               extent                                       contents
===================  ===========================================  ===========================
die                  0 to 534.006 by 0 to 264.924                 bounding box of the L
port band            y 0.270 to 3.510                             channel port buffers
south leg            y 5.184 to 153.414                           the four slices
west leg             x 0 to 175, y 153.414 to 264.924             top logic and SRAMs
bus channel          x 175 to 534.006, y 153.414 to 179.414       repeaters only
notch                x 175 to 534.006, y 179.414 to 264.924       nothing (359.0 by 85.5)
core                 x 2.160 to 534.006, y 0.270 to 262.764       rows, straps
===================  ===========================================  ===========================

The notch is a hard placement blockage and a routing obstruction on M1 to M9,
because OpenROAD's die is a rectangle. No row and no pin lies in it or on its
edges. Rows also keep clear of its inner corner, 5.4 um to either side from
y 174.014 to 187.514, and 1.08 um clear of its west edge above that: on
top-route-06, with rows up to the obstruction, the detailed router's 52
last markers all lay within 2 um of that corner, where the buses of slices 2
and 3 turn into the west leg. The bus channel is a soft placement blockage: the global placer keeps
logic out of it and repair can still put repeaters in it. The core is inset by
2.16 um from the die's west and north edges, so the power straps, which end at
the core's edge, keep clear of the pins there, and by one row from the south
edge, so the first rail lies inside the die.

Slices
------

The slices stand along the south edge in channel order, each in R0 at y 5.184,
above the port band:

=============  ==========  ==============================
instance       x           serves
=============  ==========  ==============================
``u_slice0``   4.320       channel 0, ``pc0_`` and ``pc1_``
``u_slice1``   138.240     channel 1, ``pc2_`` and ``pc3_``
``u_slice2``   272.160     channel 2, ``pc4_`` and ``pc5_``
``u_slice3``   406.080     channel 3, ``pc6_`` and ``pc7_``
=============  ==========  ==============================

Their x positions lie on a grid of 0.432 um, the common multiple of the site
width (0.054 um) and the M5 track pitch (0.048 um), so every slice pin falls on
a top M5 track. Their y lies on a grid of 0.576 um, the common multiple of the
M2, M4 and M6 pitches. The channels between slices are 10.044 um wide and hold
no rows. Each slice has a 1.08 um halo, and the rows keep two more rows away
from it on both sides: the grid's M5 straps stop short of a halo, and a rail
within one row of it was left without a strap (3.48% of static drop on the
first row above the slices).

Port band
---------

The 12 rows from y 0.27 to 3.51 run across the die under the slices. They
hold one ``BUFx4`` for each channel port, which the top's flow inserts at
every port, and the hold delay that the top's repair adds on the channel
paths. Neither level can otherwise add delay between a channel port and its
slice pin, and both take a minimum input delay of 0 there.

West leg
--------

The four ``fakeram_256x128`` stand upright at y 166.128, never turned R90,
because their M4 pins would then lie along a horizontal edge:

======================================  ==========  ======  ======================================
instance                                x           orient  placement
======================================  ==========  ======  ======================================
``u_vecbuf/u_half0.u_macro``            3.240       MY      west edge, pins east
``u_vecbuf/u_half1.u_macro``            31.914      MY      12 um east of the first, pins east
``u_resbuf/u_high_lanes.u_macro``       76.518      MY      pins east, facing its partner
``u_resbuf/u_low_lanes.u_macro``        105.246     R0      pins west, across a 12 um channel
======================================  ==========  ======  ======================================

The adder tree takes the leg's east end, from x 122 to the notch's inner
corner at (175, 179.414), where the result buses of all four slices meet. Its
width is sized from the tree's own cell area at the leg's utilization.

Slice abstract
==============

The top is built against the slice's abstract, which the slice flow writes to
``build/gve_slice/abstract/``: ``gve_slice.lef`` (from ``write_abstract_lef``
with every occupied layer covered) and ``gve_slice_SS.lib``, ``_TT.lib`` and
``_FF.lib`` (from ``write_timing_model``, one OpenROAD session a corner). The
make variable ``GVE_SLICE_VIEWS`` points the top's flow at another folder with
the same file names, for example a stand-in made before the slice flow has run.

The slice routes on M1 to M6, supply included. Its signal pins are on M5, the
channel pins on its south edge and the descriptor, segment, result, clock,
reset and scan pins on its north edge. Its supply pins are its M6 straps. The
top adds its own routing obstruction on M1 to M6 over each slice, short of the
0.5 um pin bands at the slice's north and south edges, so the top's own wires
cross a slice on M7 only, whatever the abstract covers.

Pins
====

Every port of ``gve_top`` is on one of three edges, and none on the notch.

=======================  ======  =====  ==========================================================
pins                     edge    layer  order
=======================  ======  =====  ==========================================================
``pcN_`` (4,344)         south   M5     each pin straight below the slice pin that it serves
``vu_res_`` (266)        west    M6     y 155.4 to 227.6: ``valid``, ``ready``, lane-valid, data
``vu_vec_`` (130)        west    M6     y 227.6 to 262.9: ``valid``, ``ready``, data
``axi_`` and             north   M5     x 10 to 100: AW, W, ``axi_clk``, B, AR, R
``axi_clk`` (107)
clock, reset, test (23)  north   M5     x 105 to 170: ``clk``, ``rst_n``, ``rst_axi_n``,
                                        ``scan_en``, ``test_mode``, ``scan_in[8:0]``,
                                        ``scan_out[8:0]``
=======================  ======  =====  ==========================================================

Within each group a bus runs in bit order, bit 0 first, from south to north on
the west edge and from west to east on the north edge.

A channel port ``pc(2c+k)_NAME`` serves pin ``pck_NAME`` of slice ``c`` through
its port buffer in the band. The top draws the port with the slice pin's own
layer, width and depth at the slice pin's x, on the die's south edge, so its
wires to the buffer and on to the slice pin run on that M5 track. So the order of the channel ports along the south edge is the slice's
own pin order, repeated under each slice in channel order. The ``vu_`` pins are
on M6 because a wire from the west edge must cross the vector buffers, whose
obstruction covers M1 to M4.

Power
=====

The top's grid is a mesh of M7 to M9 over the whole die, less the notch, with
M1 and M2 rails and M5 and M6 straps under the top's own rows:

=======  ==========  ===========  ========================  ==============================
layer    direction   width (um)   pitch per rail pair (um)  role
=======  ==========  ===========  ========================  ==============================
M1, M2   horizontal  0.018        0.54                      cell rails
M5       vertical    0.12         2.7                       top rows
M6       horizontal  0.288        4.32                      top rows
M7       vertical    0.544        5.12                      mesh, crosses the slices' M6
M8       horizontal  2.0          6.0                       mesh
M9       vertical    2.0          6.0                       mesh, under the bumps
=======  ==========  ===========  ========================  ==============================

The top joins each slice where its M7 straps cross the slice's M6 supply pins,
with V6 cut arrays at a pitch of 0.08 um. V8 arrays use a pitch of 0.114 um.
Both pitches keep the cuts at the rule deck's spacing. Each SRAM has a macro
grid of M5 straps every 2.16 um and M6 straps every 4.32 um over it, reaching
its M4 supply bars.

Bump array
----------

The grid is fed at a bump array, not over all its straps. Each rail has a bump
every 40 um in x and in y, with pads 16 um square. The VDD array starts at
x 20.16, y 10, and the VSS array is offset from it by 20 um in both directions,
so the two arrays form a checkerboard. A pad that would overlap the notch or
leave the die is left out. With the die above this gives 133 bumps, each of
whose pads covers two M9 straps of its own rail, 4 um either side of its
centre.

Sign-off's static IR drop takes the bumps as feed points on those straps,
every 2 um along each strap under each pad (1,818 points). The list is
``flow/gve_top/power_sources.toml``, written by ``flow/gve_top/bumps.tcl`` from
the grid that the power stage builds. You rewrite it with ``make top-sources``
whenever the outline or the grid changes. The power stage stops if the
committed list and its own grid disagree. The top's sign-off configuration
includes the list. Without it, sign-off feeds each net over its block pins, the
grid's M8 pins on the east edge, and read 36% of drop at the far west leg.

The static drop is judged at SS (0.63 V), where the limit of 3% is 18.9 mV.
The top's share is 2.4% (15.12 mV), from the bumps to the slices' M6 pins and
to the top's own cells. The slice's 0.6% (3.78 mV) is taken from its M6 pins.

Scan chains and resets
======================

The top has nine scan chains, and every one shifts. Chain ``2c+k`` enters on
``scan_in[2c+k]``, passes first through a share of the top's own ``clk``
flops and then through chain ``k`` of slice ``c``, and leaves on
``scan_out[2c+k]``. Chain 8 holds the ``axi_clk`` flops, the register file,
the descriptor queue and the AXI reset synchronizer's last two stages, and
has no flop in the slices. The first stage of each reset synchronizer is left
out of the chains. The stitching stage writes the order of every chain to
``build/gve_top/scan/chains.txt`` and ``build/gve_slice/scan/chains.txt``.
On ``top-route-15`` the lengths are:

=======  =========  ==============  ==========================================
chain    top flops  slice flops     top units
=======  =========  ==============  ==========================================
0        876        3,969 (u0, 0)   ``u_vecbuf``, ``u_split``, ``u_tree``
1        877        3,970 (u0, 1)   ``u_vecbuf``, ``u_split``, ``u_tree``,
                                    ``u_resbuf``, ``u_ctrl``
2        876        3,969 (u1, 0)   ``u_resbuf``, ``u_ctrl``, ``u_clkrst``,
                                    ``u_tree``
3        877        3,970 (u1, 1)   ``u_resbuf``, ``u_tree``, ``u_ctrl``
4        876        3,969 (u2, 0)   ``u_tree``, ``u_resbuf``
5        877        3,970 (u2, 1)   ``u_tree``, ``u_resbuf``
6        876        3,969 (u3, 0)   ``u_tree``
7        877        3,970 (u3, 1)   ``u_tree``
8        331        none            ``u_axil``, ``u_clkrst``
=======  =========  ==============  ==========================================

Chains 0 to 7 are therefore 4,845 or 4,847 flops long, and chain 8 331. In the
slice column, ``uc, k`` is chain ``k`` of slice ``c``. The flops are ordered by
clock leaf, so the units interleave within a chain, and the order changes with
every layout.

The slices receive the top's synchronized core reset on ``rst_n``, and
``clk``, ``scan_en`` and ``test_mode`` straight from the top's ports. No slice
sees ``axi_clk`` or ``rst_axi_n``.

Building the top
================

=====================  ===============================================================
make target            result
=====================  ===============================================================
``synth-gve_top``      ``build/synth/gve_top/netlist.v``, the slice a black box
``gve_top-floorplan``  outline, slices, SRAMs, rows, taps, blockages and pins
``gve_top-power``      the grid, checked against the committed bump feed points
``top-place``          global placement, repair and detailed placement, then the
                       floorplan checks
``top-sources``        rewrites ``flow/gve_top/power_sources.toml``
=====================  ===============================================================

Each stage writes ``build/gve_top/STAGE.odb`` and a report in
``build/gve_top/reports/``, and reruns only when the content of its inputs
changes, the slice abstract included.

Hand-off views
==============

``make views`` writes the views of each level's final layout, one folder a
level, from ``build/LEVEL/final.odb`` and the files written beside it:

===================================  =======================================================
file in ``build/views/LEVEL/``       contents
===================================  =======================================================
``LEVEL.gds``                        copy of ``final.gds``, once it holds the database's cells
``LEVEL.v``                          copy of the final netlist, ``final.v``
``LEVEL.lef``                        ``write_abstract_lef``, every occupied layer covered
``LEVEL_SS.spef`` and so on          wires extracted with the kit's ``rcx_patterns.rules``
``LEVEL_SS.lib`` and so on           ``write_timing_model`` at SS, TT and FF
``LEVEL_SS.latency`` and so on       mean clock arrival at the registers, ``clk`` (ps)
``LEVEL_func.sdc``, ``_shift.sdc``   the sign-off constraints of each mode
``gve_slice_pins.txt``               the slice's pin order (slice only)
===================================  =======================================================

Each corner's Liberty is written in an OpenROAD session of its own, because a
session with several corners gives the fast view the slow clock-to-output.
The sessions read the level's flow SDC without its ``set_driving_cell``, since
a driving cell counts into every arc of the view and your own driver is added
where you place it. The top's Liberty is written on the slice's views in
``build/views/gve_slice/``, and its ``axi_clk`` latency goes to
``gve_top_SS_axi_clk.latency`` and so on.

A mode's SDC is the mode's file of the sign-off configuration with every
constraint file that it sources written in place. It keeps ``source
/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` chooses each port delay's
reference register on the loaded layout, and it sets ``clock_tree_built`` and
propagates the clocks, as sign-off does. You read it from the project's root.

The views are taken from the final layout as it stands, and ``make views``
never builds a layout. You build it first with ``make slice-final`` and
``make top-final``. A view is written again whenever the content of its
layout, scripts or constraints changes. The GDS is copied only if it places
exactly the database's cells, master by master, and a top's GDS must hold the
slice that the slice's views come from. A GDS streamed from an earlier layout
therefore stops ``make views``. Revision B's views are written the same way
from its own final layouts, into ``build/views/gve_slice_revb/`` and
``build/views/gve_top_revb/``; revision B's top is revision A's layout with
revision B's slices in its GDS, so its timing views equal revision A's.

The slice's Liberty views leave out the on-chip variation derate over the
slice's own paths: ``write_timing_model`` ignores ``set_timing_derate``. A
setup arc therefore holds the slice's internal data and clock delays without
their 5%, and reads optimistic by about a tenth of the internal path plus the
internal clock latency (18.6 ps on ``pc1_cmd_ready`` into a scheduler clock
gate, against flat timing of the same layouts). Hold arcs err the same way.
The setup and hold constraints of the inputs are also scalars taken at an
ideal input slew: slice 3's first hold buffer on ``seg_data[55]``, driven
through 78.6 ps of slew from the top's last repeater at SS, took 23 ps more
than the view allows for, so that path read +17.5 ps on the views and
-30.9 ps flat on ``top-route-18``. The top's flow therefore judges the paths
across the slices' edges on flat timing in a stage of its own, after the
hold ECO (``flow/gve_top/flat_eco.tcl``): faster flavours on the top's part
of the setup paths, and hold buffers where flat timing reads less hold than
the views. Time the interface between the levels flat (``make flat-sta``)
as well as on the views.

Pin order
---------

``doc/gve_slice_pins.txt`` is the team's pin order of the slice. It lists
every signal pin by edge, in order along the edge (west to east on N and S,
south to north on E and W), with its direction, layer, centre, width and
depth in um from the slice's southwest corner, and then each supply strap.
``scripts/pin_order.tcl`` writes it from the slice's final database.

===========================  ===============================================================
make target                  result
===========================  ===============================================================
``pin-order``                writes the pin order again and fails if the committed file
                             differs
``pin-order-update``         copies the written pin order over the committed file
``pin-order-bad``            swaps two channel pins in a copy and requires the
                             comparison to fail
===========================  ===============================================================

All 1,558 signal pins are on M5, 472 on the north edge and 1,086 on the south
edge. The top's channel ports repeat the south edge's order under each slice.

Clock latency
-------------

The latency is the mean clock arrival at a level's registers, from its clock
pin, with no driver at the pin. The top delays its own trees until its
registers meet the slices' registers, and it reads the slice's figure from
``gve_slice_CORNER.latency``.

===========  ==========  ==========  ==========  ===============================================
clock pin    SS (ps)     TT (ps)     FF (ps)     source
===========  ==========  ==========  ==========  ===============================================
slice        327.7       243.3       196.2       ``build/views/gve_slice/``, slice-route-08
``clk``                                          (``79bec04``); revision B 328.2, 243.6, 196.5
top ``clk``  659.3       492.0       400.1       ``build/views/gve_top/``, top-route-19
                                                 (``bc4700e``)
top          694.6       532.5       448.5       ``build/views/gve_top/``, top-route-19
``axi_clk``                                      (``bc4700e``)
===========  ==========  ==========  ==========  ===============================================

The top aims each slice's registers later than its own where the slice's
channel inputs need the setup (specification, section Clock trees): on
top-route-19 the slices' registers stood 1.3 to 15.6 ps after the top's
mean at SS and 11.6 to 0.1 ps before it at FF (``make clock-report``).

Supply pins
-----------

The slice's supply pins are its M6 straps, 27 for ``VDD`` and 27 for
``VSS``, 0.288 um wide and 5.4 um apart for each net, from x 1.08 to
122.796 um. The top joins them from its M7 straps, as section Power states.
The top's LEF gives ``VDD`` and ``VSS`` the pins that its grid has at the die
edge on M1, M2, M6 and M8. The package feeds the top at the bump array of
section Bump array, whose pads are not pins of the LEF.

Port budgets
------------

The budgets are derived in "Haven-GVE specification", section Port budgets.
Every port delay counts from the mean clock arrival at the level's own
registers. Sign-off drives every input with ``BUFx4_ASAP7_75t_R`` and loads
the outputs as below, and the timing views leave the driver out.

=======================================  ==========  ==========  =========  ================
ports                                    input       output      load       clock
=======================================  ==========  ==========  =========  ================
top ``pcN_``                             377 ps      377 ps      4 fF       ``clk``
top ``vu_``                              470 ps      470 ps      10 fF      ``clk``
top ``axi_``                             940 ps      940 ps      4 fF       ``axi_clk``
top ``scan_in``, ``scan_out``            300 ps      300 ps      4 fF       ``clk``, chain 8
                                                                            ``axi_clk``
slice ``pc0_``, ``pc1_``                 440 ps      422 ps      4 fF       ``clk``
slice ``tile_``, ``cfg_``, ``seg_``,     300 ps      300 ps      4 fF       ``clk``
``res_``, scan
=======================================  ==========  ==========  =========  ================

The slice's channel inputs also take a minimum delay of -30 ps, for the top's
trunk. Inside the top, each slice channel pin is driven by the top's
``BUFx4_ASAP7_75t_R`` in the port band, and the north pins by the top's
registers across the bus channel. The resets have no budget. Each is bounded
to one period of its own clock.

Revisions
---------

Revision A needs tiles padded to multiples of eight rows. Revision B, a
functional ECO on revision A's final slice, lets a tile end on any row: each
PC's low three row bits drive the accumulator write masks on the tile's last
write and clear the unused ``res_lane_valid`` bits ("Haven-GVE interface",
section Revision B). The lane-valid bits are set at the inputs of the eight
lane-valid registers, so the outputs keep revision A's register-driven arcs,
and each descriptor slot is held until its tile's last group has been sent.
It adds 192 cells to each slice (``eco-04``) and moves none; the slice's
pins, outline, abstract and clock tree are revision A's, and so is the whole
top layout. Both revisions build from the same sources: ``eco/``
holds revision B's change as a patch that make applies to a copy.

Sign-off state
--------------

Revision A is signed off at both levels on the current RTL: the slice
``slice-route-08`` (``signoff-25``: setup +6.7 ps at SS, hold +7.3 ps at FF,
static drop at SS 0.439% on VDD and 0.450% on VSS, port skew 46.6 ps) and
the top ``top-route-19`` (``signoff-28``: setup +5.1 ps at SS, hold +1.0 ps
at FF, static drop at SS 1.841% on VDD and 1.911% on VSS, port skew
44.0 ps). Flat timing of the two together (``make flat-sta``) meets setup
(+2.9 ps at SS) and hold (+1.0 ps at FF) in both modes. Revision B's slice is
signed off (``signoff-23``, 192 cells added). So is revision B's top on it
(``signoff-29``). The rest is open:

- The slice's utilization is 56.3%, over the plan's 52% within 3 points:
  its hold repair added 6,983 buffers (514 um2, 2.9 points) to a core sized
  for the placed cells before hold repair. 4,011 of those buffers (292 um2,
  1.6 points) sit on the input ports' buffer chains, for the input hold
  budgets (section Port budgets of the specification). A core of at
  least 18,211 um2 (55%) moves the slices' outline and the top's floorplan.
- Every figure that passes through an SRAM rests on its typical view alone
  and is an estimate, IR drop included.

The README's table of targets names the run of each figure.
