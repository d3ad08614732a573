Closure, second pass: hold ECO at both levels, the timing ECO's setup guard
===========================================================================

Runs ``slice-route-05``, ``signoff-13``, ``top-route-09`` and ``signoff-13t``
----------------------------------------------------------------------------

This pass takes the misses of ``signoff-12``. The slice was taken from its
timing ECO database of ``slice-route-04`` through the new hold ECO stage, the
final stage and its views (``slice-route-05``, commit ``c4c9f9f``, 8 threads)
and signed off twice (``signoff-13``). The top was built from its floorplan on
those views in a separate worktree at ``4ac7096`` (``top-route-09``, 12
threads) and given a trial sign-off without drc (``signoff-13t``).

Slice hold ECO
--------------

The hold ECO stage puts a BUFx2 before each endpoint under the margin, beside
it, judged on extracted wires, and keeps it only if the endpoint keeps its
setup margin. The changed nets are routed incrementally. With a 2 ps margin
(a first pass of the stage, 16 buffers) the slice held +7.6 ps at SS and
+2.2 ps at FF. Flat timing of ``signoff-12`` read 17 slice endpoints at FF up
to 4.3 ps worse than the slice alone, so the slice's margin is now 7 ps:

    hold eco: round 0, 69 endpoints under 7.0 ps of hold slack, 69 buffers, worst setup 22.9 ps
    hold eco: u_accum1/data_q\[222\]$_DFF_P_/SE had no access point; 5 nets lose their wires, restart 1
    hold eco: 137 nets routed, no markers, 1 restarts
    hold eco: 69 buffers; after, functional: hold SS 7.6 hold FF 6.8 setup SS 22.4 setup FF 273.2

The stage took 30 minutes at 8 threads, most of it in the two detailed routes.

=============================  ==============  ==============
slice                          signoff-12      signoff-13
=============================  ==============  ==============
setup, SS                      +19.9 ps        +19.9 ps
hold                           -1.2 ps (SS)    +6.8 ps
wire length                    348,485 um      348,568 um
cell area                      6,382.3 um2     6,387.3 um2
power                          94.5 mW         94.5 mW
=============================  ==============  ==============

The first sign-off run after the ECO passed every check but failed ``slack``
on its pending row alone ("nothing fails under the pending row
gve_slice:slack: remove the row"). With the row removed, the second run:

    SIGNOFF PASS gve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Five of the 69 buffers sit before the channel command-ready capture registers
(``u_sched0/skid_write``, ``skid_full``, ``skid_valid``, ``skid_last`` and
``u_sched1/ready_q``) and cost them 25 to 30 ps of setup. The slice's setup
arc at ``pc1_cmd_ready`` stays at 70.5 ps at SS in its view.

Top: the timing ECO's setup guard, hold ECO and wire length
-----------------------------------------------------------

Sign-off's -33.2 ps on ``vu_vec_valid`` in ``signoff-12`` came from the timing
ECO's hold pass. Its path into ``u_vecbuf/beat_address[4]`` carried four hold
buffers and every cell of it had been moved to a slower flavour
(``u_vecbuf/_956_ OR5x2_ASAP7_75t_L -> OR5x2_ASAP7_75t_R`` and eleven more).
The pass kept a change while the block's worst setup slack stayed above its
floor, and another endpoint at -50 ps hid this path's loss. A change now also
has to leave the cell's own worst setup path its margin. In ``top-route-09``
the timing ECO's report no longer lists ``vu_vec_valid`` among the endpoints
under 5 ps.

The top got the slice's hold ECO stage after its timing ECO, with a 2 ps
margin, and long top wires are buffered every 100 um, not 150 um (the
0.464 ns slew of ``signoff-12`` sat at the end of a 145 um segment of the
``seg_data`` bus).

``top-route-09`` ran from the floorplan to the hold ECO in 1 h 58 min at 12
threads. The global route after repair overflowed in 5 gcells (10 on
``top-route-08``), and route repair's incremental route of 1,979 nets ended
without overflow. The timing ECO made 813 flavour changes and left the flow
SDC's functional setup at -15.9 ps in 9 endpoints: the core reset into
``u_slice3/rst_n`` (7 levels) and the eight channels' command-ready inputs into
the slices, one buffer each (-13.5 to -3.5 ps). Their slice pin's setup arc
is unchanged (70.5 ps at SS), and the flow chose ``u_resbuf/vu_res_data[0]``
as the port budgets' reference register, where ``top-route-08`` chose a
register of ``u_tree``.

A probe of the timing ECO's database on route repair's extracted wires, in
one session with both corners (as the flow times, not as sign-off does), read:

    PROBE vu_vec_valid SS setup 62.7
    u_tree/input_path[3].fifo_in[265]$_DFF_P_/CLK  320.000  331.370  -11.370 (VIOLATED)
    clkbuf_leaf_12_u_tree/input_path[3].input_clk/A  320.000  327.123   -7.123 (VIOLATED)

The same probe read -12.3 ps on ``vu_vec_valid`` in ``top-route-08``. No
``seg_data`` pin is over the slew limit any more, but two pins of one gated
clock branch of ``u_tree`` are.

The hold ECO added 32 buffers in three rounds, 23 of them before scan inputs
of ``u_tree``'s FIFOs, whose shift paths held -26.2 ps at FF with
``scan_en`` free. Its detailed route of 52 nets stopped once on a pin without
an access point (DRT-1231), restarted, and ended with 74 markers (38 shorts,
19 end-of-line keep-outs, 9 spacing, 8 others) spread over the die on long
nets such as ``net13203`` and ``net13414``. The stage stops on markers, so
``top-route-09`` has no final layout and no sign-off. The top's last sign-off
stays ``signoff-12``.

What is left
------------

- The top's hold ECO must route its nets clean. Its detailed route went from
  241 markers to 74 by the third iteration and held 74 through the
  twentieth, several of them shorts and spacing against VDD and VSS on M3
  and M4, so more iterations alone will not clear them. The long nets whose
  wires the DRT-1231 restart removed are the first suspects.
- The channel command-ready inputs (-13.5 ps) and the core reset into slice 3
  (-15.9 ps) in the flow's timing; the reference register moved between the
  two top runs.
- The top's channel gcells over ``u_vecbuf/u_half1`` (route report), and the
  flat timing and targets runs, wait for a top that reaches its final stage.

Revision B: first run of the slice ECO stage
--------------------------------------------

The slice's ECO stage ran once through make on ``slice-route-05``'s final
database (``eco-trial-01``, 4 threads, 31 minutes). Revision B's synthesis has
31,007 cells and three more flops than revision A; the six row-bit registers
already exist and keep their cells. The stage moved 520 pins to 84 new cells,
added 16 write-mask buffers and removed 512 tie cells and one inverter (100
added, 0 moved, 513 removed). The three new flops hang on existing clock
leaves 4.0 to 10.4 um away and join chain 0 between two flops of their own
leaf (3,966 to 3,969 flops). The incremental global route of 127 nets ended
without overflow and the detailed route ended with no marker.

    eco: 100 cells added, 0 moved, 513 removed; 100 added and moved of 250
    eco: every path at SS: setup 6.3 ps, hold 7.8 ps
    eco: every path at FF: setup 273.1 ps, hold 5.4 ps

The stage's own timing reads setup +6.3 ps at SS against +22.4 ps on
revision A, on a path that passes through no new cell (+43.1 ps through the
new cells), and hold +5.4 ps at FF, under the slice's 7 ps margin. Neither is
explained yet. The final stage, the equivalence check, the views and
revision B's sign-off have not run, and sign-off's frozen placement counts
the 513 removed cells too.
