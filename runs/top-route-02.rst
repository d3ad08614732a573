Top routing of the first pass, finished
=======================================

Run ``top-route-02``: ``make build/gve_top/final.odb`` at 8 threads, commit
``ebe9941``, on the global route of ``top-route-01`` (the first pass's slice,
its views from after the tree, and the top RTL of ``ef9087b``). The detailed
router now runs until clean or its twentieth round.

Detailed routing
----------------

Twenty rounds took 1 hour 43 minutes and left 129 violations:

=======  ======  ======  ====  ====  ====  ====  ====  ====  ====
round    0       1       2     3     5     7     9     12    17    19
=======  ======  ======  ====  ====  ====  ====  ====  ====  ====
markers  15,044  3,262   2,532 376   253   188   188   125   513   129
=======  ======  ======  ====  ====  ====  ====  ====  ====  ====

All 129 lie in one 20 um square (x 160 to 180 um, y 160 to 180 um) of the top's
logic: end-of-line keep-out and spacing on M3 to M5 and 13 shorts on M3. From
round 12 on, the count only moved between 104 and 513 there. The final stage
filled the rows and wrote the netlist, and ``make build/gve_top/final.gds``
merged the slices' GDS.

Sign-off
--------

``signoff run signoff/gve_top.toml -j 8 --record`` started on this layout and
was killed by the kernel's out-of-memory handler after 20 minutes, while its
routing, IR and DRC checks ran beside the slice's routing (one sign-off process
held 33.7 GB). It left no verdict. The checks that had finished:

===============  ======  ===============================================
check            result  figure or cause
===============  ======  ===============================================
``lock``         PASS    \-
``size``         PASS    \-
``design``       PASS    \-
``bench``        PASS    16 of 16 runs
``coverage``     PASS    \-
``placement``    PASS    \-
``corners``      PASS    \-
``grid``         PASS    \-
``macros``       PASS    \-
``power``        PASS    \-
``structure``    FAIL    9 unread AXI inputs, 2 constant read-data bits
``crossings``    FAIL    the reset synchronizers had no entry
``equiv``        FAIL    the slices' scan inputs, rewired by the chains
``parasitics``   FAIL    4,344 channel nets without parasitics
``electrical``   FAIL    226 slew pins at SS, up to 0.736 ns
``slack``        FAIL    setup -200.5 ps SS; hold -108.5 ps FF
``gatesim``      FAIL    ``gve_slice.v:364`` from every random start
===============  ======  ===============================================

Since then, the configuration lists the unread and constant bits with their
reasons, gives the reset synchronizers their crossings per mode and holds the
slices' scan inputs in the functional comparison; ``--only
structure,crossings,equiv`` on this layout then passed all three. The channel
nets join their slice pins by abutment, so no wire was drawn for them; the top's
final stage now draws one inside each pin pair. The hold misses are the
channel ports' (``pc6_rdata[103]`` to ``u_slice3/pc0_rdata[103]``), where the
top and the slice both take a minimum input delay of 0 at the same pins; the
setup miss is ``u_tree``'s FIFO count into the level-one sums. Neither level
repaired after routing in this run.
