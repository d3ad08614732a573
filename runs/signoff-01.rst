Sign-off, first pass
====================

Run ``signoff-01``: ``signoff run signoff/gve_slice.toml -j 10 --record`` on
the routed slice of ``slice-route-01`` (commit ``94d4e66``, GDS streamed by
``make slice-final``). The top did not reach GDS in this pass, so it had no
sign-off run; its figures are the flow's, in ``top-route-01``.

Slice
-----

The verdict is SIGNOFF FAIL: 18 checks passed, 9 failed, 7 had nothing to
judge. Every failure is in ``signoff/pending``.

===============  ======  ==============================
check            result  figure
===============  ======  ==============================
``lock``         PASS    \-
``design``       PASS    \-
``bench``        PASS    \-
``coverage``     PASS    100% lines and branches
``mutants``      PASS    \-
``gatesim``      FAIL    0 of 24 runs
``size``         PASS    32,984 synthesized cells
``equiv``        PASS    \-
``rtl``          PASS    \-
``structure``    FAIL    10 unread inputs
``crossings``    PASS    \-
``frozen``       N/A     \-
``placement``    PASS    \-
``macros``       PASS    \-
``grid``         PASS    \-
``routing``      FAIL    30 of 34 rule items  
``antenna``      N/A     \-
``power``        PASS    95.1 mW
``ir``           FAIL    1.19% VDD, 1.40% VSS
``drc``          FAIL    13 rules
``lvs``          FAIL    37 shorts
``corners``      PASS    \-
``parasitics``   PASS    \-
``slack``        FAIL    setup -259.4 ps, hold -50.7 ps
``clocks``       FAIL    port skew 68.0 ps
``electrical``   FAIL    487 slew pins
``sdc``          PASS    \-
``constrained``  PASS    \-
``exceptions``   PASS    \-
``rebuilt``      N/A     \-
``levels``       N/A     \-
``goals``        N/A     \-
``faults``       N/A     \-
``record``       N/A     \-
===============  ======  ==============================

What failed, and why
--------------------

- ``routing``, ``lvs`` and ``electrical`` come from the south band, where the
  1,086 channel ports enter the core: 8,334 overflows after global routing
  and 15,528 violations after five detailed rounds. The 37 shorts that LVS
  traces and the 487 slew misses lie in the band.
- ``slack``: setup -259.4 ps at SS (292 endpoints) on the accumulate loop,
  whose routes detour through the band; hold -50.7 ps at FF (94 endpoints) on
  scan inputs of ``complete_data``. The flow does not yet repair after
  routing.
- ``structure``: ten slice inputs are not read, among them ``test_mode``, which
  the slice does not use since its reset comes synchronized from the top, and
  ``tile_mode``. Each needs a review against the interface.
- ``gatesim``: the bench around the slice's netlists runs the top as RTL, and
  the top's assertion ``gve_tree.v:197`` fires from every random start and from
  all ones before the synchronized reset has acted. This is the one RTL change
  that this run asks for (the assertions need a guard that holds from a random
  start); it is listed and not made in this pass.

What passed is as important for the next pass: ``equiv`` proves the final
netlist, with its scan chains, merged clock gates and repair buffers, equal to
the synthesized one; ``crossings`` finds every crossing in its listed scheme;
``power`` gives the workload's power, and the bench, coverage and macro views
hold.

Own checks on the slice
-----------------------

``make scan-sim-slice`` shifted 4,030 bits through each of the two chains of
the final netlist (3,966 flops each) with no mismatch, in 2 s of simulation.
``make scan-sim-bad`` failed on its spoiled copy (two flops swapped in chain 0,
a link moved in chain 1), as it must. ``make xcheck`` ran 262 cycles on the RTL
and on the synthesized netlists with no control output unknown after reset,
and ``make xcheck-bad`` failed on its RTL copy without a reset. The
``-bad`` targets of the target check, the routing report and the clock report
failed on each of their spoiled inputs. The routing report on the routed slice
finds 661 of 1,655 overflowing gcells in macro channels and 3,392 of the
15,528 violations at the accumulator SRAMs' pins; the clock report gives the
slice's registers 416.5 ps of mean insertion at SS with 137.0 ps of spread.
Flat timing and the target check need the top's final netlist and its
sign-off run, and were not run.

The top's chains were shifted too, on the netlist of its global-routing
database with the slice's global-routing netlist (not final netlists): all
nine chains (eight of 4,842 or 4,843 flops through the slices, one of 330 on
``axi_clk``, 39,069 flops in all) shifted with no mismatch and every flop's
state in its listed place. The four-state simulation passed on the same
netlists. ``make scan-sim-top`` and ``make xcheck-final`` wait for the top's
final netlist.
