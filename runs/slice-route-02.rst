Slice routing, second pass
==========================

The first pass left the slice's south band with 8,334 global-route overflows on
M3 and M5 and 15,528 detailed-route violations. Binned by 10 um, the overflow
lay in the band (y 5 to 15 um) under the two accumulator columns, and up to
1,488 in one bin. Three causes were read from the congestion report and the
picture: the band was filled to 60% and held the 2,738 port cells, the macros
started 1 um above it, and the read data of each PC had to reach its adders
through the 14 um channel between the column's macro pairs, since only M5
crosses the macros.

Trials
------

Both trials ran ``make build/gve_slice/global_route.odb NUM_THREADS=4`` from the
synthesized netlist of ``22904a8``, with the port band at 40% (11.07 um), the
core's M5 straps at 2.7 um instead of 5.4 and the flow scripts of this pass
before they were committed. The figures are the global router's overflow and
the flow's slack with global-routing parasitics, before repair at that stage.

=====================================================  ========  =========  ========  ===========
floorplan                                              overflow  setup      hold      utilization
=====================================================  ========  =========  ========  ===========
first pass: columns, 14 um channel, band at 60%        8,334     -253 ps    \-        55.3%
columns 6.5 um above the band, 18 um channel           56        -109.6 ps  -24.9 ps  55.2%
one stack of four macros a side, pins to the middle    24        -43.2 ps   -2.3 ps   54.8%
=====================================================  ========  =========  ========  ===========

The stacks were taken. Each accumulator macro's 200 pins now face open rows,
the read data rises beside the stack instead of under it, and the adders sit
next to their macro. The stacks run from y 19.44 to 138.40 um on the west and
east edges, clear of the staging SRAM and the north pins.

Run ``slice-route-02``
----------------------

``make slice-final`` at 8 threads, commits ``9bcd3ea`` to ``928b2e1``. The
synthesized netlist changed with the arming module of the assertions (30,992
cells against 31,044; the logic is unchanged). A second checkout rebuilt the
slice from synthesis to its tree and wrote a byte-identical ``cts.odb``.

Clock tree. The tree took 1,230 hold buffers (1,575 in the first pass). The
port registers were aligned to the mean register arrival: 28 late ones moved
one buffer up the tree, and at the stage's estimate all 1,535 lie within
-29.2 and +29.0 ps of the mean of 421.0 ps. Setup -5.5 ps and hold -3.7 ps at
the end of the stage, utilization 54.5%.

Global routing. Three overflows on M5, 462,875 um of wire, 2 minutes. With
global-routing parasitics, setup read -119.9 ps and hold -21.9 ps. Repair at
that stage (16 slew fixes, setup, 79 hold buffers) and a fresh route gave
-22.5 ps and -19.6 ps, at 54.7% utilization. Incremental rerouting after the
repair did not end in 20 minutes in a trial and is not used.

Detailed routing. Clean after seven rounds, in 31.5 minutes:

=====  ==========
round  violations
=====  ==========
0      15,169
1      2,869
2      2,149
3      58
4      4
5      4
6      0
=====  ==========

Extracted in the flow, the routed slice read -35.6 ps of setup at SS (12
endpoints, from the accumulator write enables to the drain's entries), which is
sign-off's own figure on the same layout.

Route repair
------------

A stage after detailed routing extracts the wires, upsizes the leaf buffers of
slow clock pins, repairs slew, setup and hold on the extracted parasitics, and
routes again. Its first form routed only the nets of new, moved and resized
cells. That run unrouted 1,530 nets, and the detailed router reported 1,559,512
markers after its first round and then crashed (segmentation fault). The stage
now removes every signal wire and routes the repaired netlist afresh.
