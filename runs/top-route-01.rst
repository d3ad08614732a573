Top clock trees and routing, first pass
=======================================

Run ``top-route-01``: ``make top-final`` at 8 threads on the slice's views from
after its tree (``slice-cts-03``), commits ``a118e7a`` to this one.

Slice clocks
------------

With the slices left on the tree, the builder took their clock pins as macros
with the views' insertion delay and inserted 1,790 delay buffers, with register
clocks at 12 ns. The slices' pins now come off the tree and get trunks of their
own (``flow/lib/trunks.tcl``). Arrivals at SS, placement parasitics:

==================  =======  ==========  ===========
item                buffers  pad         arrival
==================  =======  ==========  ===========
``u_slice0/clk``    3        6           316.5 ps
``u_slice1/clk``    2        7           298.8 ps
``u_slice2/clk``    4        4           328.2 ps
``u_slice3/clk``    6        0           334.8 ps
==================  =======  ==========  ===========

The slice view gives 342 to 483 ps from pin to register, so the slices'
registers sit near 758 ps. The ``clk`` tree was delayed by 18 buffers at its
root, to 754.8 ps, and the ``axi_clk`` tree by 29, to 757.0 ps. A first version
moved the trunks' padding behind the root delay too, which put the slices' pins
at 822 ps and failed 3,345 endpoints by up to 577 ps.

Channel ports and global routing
--------------------------------

Each ``pcN_`` port is drawn over its slice pin, so the pair joins without a
wire. Hold repair at the tree stage buffered 4,300 of these nets and placed the
buffers north of the slices, which pulled every such net across a slice on M7,
the only layer that the slice's abstract leaves free:

=======================================  ==============  ========
tree stage                               hold buffers    overflow
=======================================  ==============  ========
channel port nets repaired               7,260           687,069
channel port nets kept (``dont_touch``)  1,935           190
=======================================  ==============  ========

The channel ports' hold misses stand at sign-off instead. They come from the
budgets: the slice's channel ports take the same 377 ps and 0 ps as the top's,
which leaves the joining wire no time in either direction.

Timing at the tree stage
------------------------

Setup -66.2 ps (TNS -476 ps) and hold -57.3 ps (TNS -45,132 ps, almost all at
the channel ports) after repair. Before repair the worst setup paths were two
RTL findings, listed in the README under RTL freeze::

    -278.1  13  u_slice3/seg_ready -> u_split/u_spare1_gate.u_icg/ENA
    -222.0   4  vu_res_ready -> u_resbuf/u_output_gate.u_icg/ENA

Detailed routing
----------------

Five rounds were started at 8 threads. The first three left 10,655, 2,995 and
2,269 violations; the run was stopped in the fourth at the end of the pass, so
the top has no routed database, GDS or sign-off run yet.
