Sign-off, second pass
=====================

Slice
-----

Run ``signoff-03``: ``signoff run signoff/gve_slice.toml -j 8 --record`` on the
slice of ``slice-route-02`` after one round of route repair (commit
``93846a4``, ``make slice-final`` at 8 threads). A run on the same routed slice
before the route repair stage existed, from a second checkout that had no lock
to compare, read setup -35.6 ps, hold -6.6 ps at SS, 85 slew pins and 21 clock
pins at up to 91 ps at TT; route repair took those to the figures below.

The verdict is SIGNOFF FAIL. 19 checks passed. The two that stay open are in
``signoff/pending``; the six that failed did so only because their pending rows
from the first pass no longer matched anything, and the rows are removed.

===============  ==============  ==============================================
check            first pass      this run
===============  ==============  ==============================================
``routing``      FAIL            PASS (stale row only)
``drc``          13 rules        PASS (stale row only)
``lvs``          37 shorts       PASS (stale row only)
``ir``           1.19%, 1.40%    PASS, 0.57% (4.0 mV)
``clocks``       port skew 68    PASS (stale row only); clock slew 54.6 ps
``gatesim``      0 of 24         PASS, 24 of 24 (stale row only)
``structure``    10 inputs       PASS
``slack``        -259.4, -50.7   OPEN: setup -5.9 ps SS (9 endpoints), hold
                                 -0.1 ps FF (1 endpoint)
``electrical``   487 pins        OPEN: 20 slew pins up to 0.428 ns at SS
===============  ==============  ==============================================

Other figures: power 94.8 mW, utilization 54.7%, 393,329 um of signal wire,
clock latency 404 ps, clock skew 89.8 ps. ``lock``, ``equiv``, ``rtl``,
``crossings``, ``bench``, ``coverage`` and ``mutants`` passed as before.

The remaining setup misses run from the drain's FIFO count into its result
registers, and the hold miss is one scan input in ``u_accum0``; the 20 slew pins
are in ``u_accum0``. A second round of route repair is the next step; it was
not run in this pass.

Top
---

Run ``top-route-03``: ``make top-final`` at 8 threads (commits ``93846a4`` to
``9181042``), the top rebuilt from synthesis on the RTL of this pass and on
the timing views of the new slice's tree. Synthesis gave 20,927 cells; the west
leg placed at 53.8%. After the tree and its hold repair (1,321 buffers, misses
left at the buffer limit) setup read -108.5 ps and hold -73.8 ps. Global
routing with repair left setup at -239.1 ps on ``test_mode`` into the slices'
resets and the ready ports, which sign-off's modes hold or time differently,
and hold at -61.8 ps. The detailed router was down to one violation after
seven rounds and stayed there for twenty (41 minutes), against 129 for the
first pass's top. The route repair stage was not run at the top.

Run ``signoff-03`` (top): ``signoff run signoff/gve_top.toml -j 8 --record`` on
that layout, alone on the machine. A first try on this layout stopped in
extraction (``ODB-0420``, a tile pin inside an instance pin) on wires that the
final stage had drawn inside each channel port and its slice pin; those wires
are gone again.

===============  ======  =====================================================
check            result  figure or cause
===============  ======  =====================================================
``gatesim``      PASS    24 of 24 runs, with the arming module
``lvs``          PASS    \-
``equiv``        PASS    \-
``structure``    PASS    \-
``crossings``    PASS    \-
``bench``        PASS    16 of 16 items
``parasitics``   FAIL    4,344 channel nets joined by abutment have no wire
``electrical``   FAIL    72 slew pins at SS, up to 0.631 ns at
                         ``u_tree/res_credit[3]`` (clock pin); 4,350 ports
                         meet the slices or logic with no buffer between
``slack``        FAIL    setup -181.6 ps SS (894 endpoints, ``u_tree``);
                         hold -102.3 ps FF (1,910 endpoints, the channel
                         ports into the slices); pulse width at
                         ``u_tree/res_credit[3]``
``routing``      FAIL    one M2 spacing marker at (175.0, 185.9) um
``ir``           FAIL    36.4% VDD, 35.1% VSS at ``u_vecbuf/u_half0``'s SRAM
``clocks``       FAIL    port skew 120.5 ps SS (112 of 423 port registers);
                         clock slew 618 ps TT at ``u_tree/res_credit[3]``
``rtl``          PASS    \-
``sdc``          PASS    \-
``constrained``  PASS    \-
``exceptions``   PASS    \-
``drc``          PASS    281 of the die's 1,404 windows drawn
``levels``       FAIL    the slice's GDS was streamed again after its run
===============  ======  =====================================================

The verdict is SIGNOFF FAIL: 22 checks passed; parasitics, electrical, slack,
routing, IR, clocks and levels failed, each listed in ``signoff/pending``. The
run took 61 minutes alone on the machine.

The channel ports lie exactly over the slice pins and join them by abutment,
so extraction has no wire to annotate; giving the slices a short M5 join to
the die's edge is the change this asks for. The hold misses on the same pins
come from the port budgets: the top and the slice both take a minimum input
delay of 0 at one pin pair. The IR figure rests on the west leg's SRAM, whose
supply reach has not been examined yet.
