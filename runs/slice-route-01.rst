Slice routing, first pass
=========================

Run ``slice-route-01``: ``make slice-final`` at 8 threads, on the tree of
``slice-cts-03`` (commit ``a118e7a`` and its parent for the routing scripts).

Global routing
--------------

The first global route of the placed tree kept restarting its congestion
rounds: after each set of rounds the router dropped the tree's wide-spacing
rule from one more clock net (``GRT-0273``, ``clknet_0_u_accum1/data_clk`` and
others) and began again, at about a minute a round. The tree is now built with
``-apply_ndr none``. Five rounds, run by hand on the earlier tree, left 9,543
overflows; the flow's ten rounds left 8,334:

========  ===========  ===========  ========
layer     resource     demand       overflow
========  ===========  ===========  ========
M2        364,156      140,096      322
M3        513,930      274,663      3,385
M4        396,103      115,814      499
M5        405,592      124,603      3,618
M6        298,012      46,531       510
total     1,977,793    701,707      8,334
========  ===========  ===========  ========

Binned by 10 um, the overflow lies in the south band (y 0 to 20 um) under the
accumulator columns, with 1,488 in the worst bin, and nowhere north of
y 60 um. The 1,086 channel ports enter there on the south edge, their
registers sit in the band, and so did most of the hold buffers (about 1,500 of
the 5,016 that the location-only chains took). The vertical layers (M3, M5)
carry the overflow, so it is the ports' escape into the core that is short of
tracks, not the accumulator channels.

Timing repair after global routing started at -253 ps (``scan_en`` to the
clock gates' test enables, then the accumulate loop) and made no step in ten
minutes, so it was left out of the flow.

Detailed routing
----------------

Five rounds (``-droute_end_iter 4``) at 8 threads:

=====  ==========
round  violations
=====  ==========
0      26,854
1      16,505
2      16,776
3      15,769
4      15,528
=====  ==========

The router does not converge in the band: the count barely moves after the
first round. The routed slice is carried to GDS and sign-off as it is, so that
every other miss is known too.

What would fix it, for the next pass: spread the channel ports over the south
edge on two layers, or widen the slice by the band's shortfall; order the
chains and tree so that the port registers need few hold buffers; and give the
band a lower placement density.
