Slice clock tree
================

Runs ``slice-cts-01`` to ``slice-cts-03`` built the slice's tree on the placed
and stitched database of ``slice-place-03`` (the placement of ``slice-place-02``
rebuilt at 8 threads, WNS -7.9 ps). Latency and skew are read at SS with
placement parasitics and clock wires on M5, before timing repair. The final run
is part of commit ``3e9492e`` and later, ``make slice-final``.

SRAM clock pins and gated branches
----------------------------------

The first tree left the SRAM clock pins on the register leaves nearest them.
Two SRAMs share a leaf with 20 flops in places, and an accumulator's ``wclk``
and ``rclk`` add 50 fF, so those leaves slewed at 345 ps and the register
clocks ranged from 223 to 755 ps. Giving each SRAM a buffer of its own, driven
from the net above its leaf, brought the range to 223 to 710 ps.

The rest of the spread came from the clock gates. The tree builder treats each
gate's subtree as an insertion delay and delays the ungated registers to match,
with 12 delay buffers (about 290 ps) ahead of the register tree. The ``wdata``
registers of ``slice_sched`` sit behind two gates, ``u_wdata_gate`` and one that
Yosys inferred from their load enable, with an unbuffered net between them
(``CTS-0041``, "has 1 sinks. Skipping"), and arrived far from the rest.

====================================================  ==============  =============
variant                                               latency (ps)    setup skew
====================================================  ==============  =============
SRAMs on register leaves                              223 to 755      455
one buffer a SRAM, from the leaf's parent             223 to 710      465
``-balance_levels``                                   210 to 683      \-
``-balance_levels -no_insertion_delay``               137 to 605      \-
chained gates merged, SRAM buffer from leaf's parent  375 to 500 [1]  299
====================================================  ==============  =============

[1] Flop clock pins only, in bins of 25 ps: 34 flops at 375, 1,628 at 400,
3,262 at 425, 2,388 at 450, 618 at 475 and 2 at 500. The SRAM clocks came at
523 ps, 70 ps after their registers, which costs the read path that starts the
accumulate loop, so they now take their buffer's input one level further up.

Without the insertion delay the ungated registers were clocked 100 to 150 ps
before the gated ones, and the two chained gates put ``wdata`` at 605 ps. The
builder's own balance was kept, and the chained gates are merged before the
tree is built (``merge_chained_gates``).

Scan chains and hold
--------------------

With chains stitched by location alone, hold repair at SS and FF took 7,643
buffers, nearly one per flop, since neighbours in a chain sat on different
leaves up to 125 ps apart. The clock stage now orders each chain by leaf
(``restitch_by_clock``): chain 0 runs over 582 leaves and chain 1 over 534.

=============================  ========  =======  ============  ============  ===========
chains                         hold      hold     hold buffers  area added    utilization
                               before    endpts
=============================  ========  =======  ============  ============  ===========
by location                    -81.6 ps  3,562    7,643         +5.8%         56.7%
by location, then clock leaf   -81.6 ps  1,666    5,016         +3.8%         55.7%
=============================  ========  =======  ============  ============  ===========

After repair the tree stage ends at WNS -1.3 ps (setup margin 5 ps) and hold
+7.8 ps over both corners. The remaining hold buffers sit mostly on functional
paths between registers of different leaves, so a tighter tree is what would
reduce them further. The utilization is over the 52% target by 3.7 points,
which the target check reports.

Not tried: a tree with gated branches balanced by hand, and useful skew.
