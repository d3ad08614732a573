Closure, third pass: the top's hold ECO route, revision B's first sign-off
==========================================================================

Runs ``top-route-10``, ``dr0-probe``, ``eco-02`` and ``signoff-14b``
--------------------------------------------------------------------

This pass takes the top's stop of ``top-route-09`` (its hold ECO's detailed
route held 74 markers) and brings revision B's slice to its first sign-off.
The slice itself was rebuilt from its route repair database with the
scripts of ``8f980a2``: its hold ECO database came out byte for byte as that
of ``signoff-13``, so the slice's sign-off of ``signoff-13`` stands for it.

Top clock tree: far flops and long branch nets
----------------------------------------------

``top-route-09``'s probe found two clock pins of ``u_tree``'s
``input_path[3]`` branch over the slew limit (0.331 ns). The tree stage now
moves far flops on branch nets (``clknet_*_root``) as well as leaf nets to
their nearest leaf, and puts a BUFx12f halfway to each tree-net sink more
than 100 um from its driver (``8f980a2``). On ``top-route-10`` it inserted
four such buffers, one on ``clknet_1_1_0`` of ``input_path[3]``, and moved
two far sinks.

Run ``top-route-10``
--------------------

The top from its floorplan on the slice views of ``slice-route-05`` at 12
threads (commits ``8f980a2`` to ``38de052``). Global route, detailed route
and route repair ended clean: route repair's incremental route of 1,541 nets
without overflow and without markers. The timing ECO made 1,038 flavour
changes and left, in the flow SDC's functional mode:

==============================================================  ===================
endpoint                                                        setup at SS
==============================================================  ===================
core reset ``stage2_n`` of ``u_clkrst`` to ``u_slice3/rst_n``   -17.7 ps, 8 levels
``pc*_cmd_ready`` to ``u_sliceN/pcM_cmd_ready``                  -13.2 to -7.0 ps
==============================================================  ===================

and hold at FF -21.2 ps with ``scan_en`` free, on the scan inputs of
``u_tree``'s ``input_path[3]`` FIFO flops, as on ``top-route-09``; the clock
change did not remove those misses.

A probe of the timing ECO's database (the flow STA on route repair's SPEF,
not sign-off) read the port budgets' reference register,
``u_resbuf/vu_res_data[10]``, at 786 ps at SS, against 346 ps at
``u_slice3``'s clock pin plus the slice view's 358 ps of latency: the slice's
registers stand about 80 ps before the top's reference. The probe chose its
reference before reading the SPEF, so the figure is not sign-off's; it is
not yet explained. Each command-ready input's port buffer, a BUFx4 at RVT,
took 34.3 ps at SS against the port band's share of 25 ps; the port buffers
were dont_touch, and the timing ECO passed over them (changed in
``4536d06``, not yet run).

Hold ECO: two attempts on ``top-route-10``
------------------------------------------

1. ``b8d425e``: 24 buffers, most of them before ``input_path[3]``'s scan
   inputs. The detailed route stopped once with DRT-1231 (a pin without an
   access point, ``u_tree/input_path[1].fifo_in[267]$_DFF_P_/SE``), restarted
   with that cell's nets cleared, and left 45 markers in ``u_tree``'s region.
   With every signal wire removed (40,835 nets) the route on the guides came
   back to the same 45 markers, and the stage stopped.
2. ``38de052``: the route with every LVT and SLVT cell at its RVT master
   (flavours restored after it), on the idea that the flavour changes broke
   pin access. It stopped on DRT-1231 at the same pin with every cell at RVT,
   so the flavours are not the cause; the machine stopped before the route
   ended, and the change was taken out again (``752e6ad``).

``dr0-probe``: a detailed route of ``top-route-09``'s timing ECO database, as
written and with no hold ECO edit, stopped with DRT-1231 on the same
``fifo_in[267]`` scan-enable pin. The access failure is in the database
that the timing ECO writes, not in the hold ECO's edits. A trial on
``top-route-09``'s data that removed the wires of every net within 2 um of
its 74 markers (2,528 nets) came back to the same 74 markers; at 5 um it did
not finish.

The timing ECO's hold pass also changes INVx1 to INVxp67 and INVxp33, whose
input pin is smaller than INVx1's; it checks only that the routed access
point lies inside the new pin. Whether those changes take a neighbour's
access point away is the next suspect; it has not been tested.

Shift-mode probe
----------------

A probe of ``top-route-09``'s timing ECO database with sign-off's shift-mode
SDC (flow STA, both corners in one session) read hold misses at ``u_axil``'s
scan-enable pins (-2.8, -1.5 and -1.4 ps at FF), at ``input_path[3]``'s scan
inputs (down to -26.2 ps) and at ``vu_res_data[33]/D`` (-3.2 ps at SS). The
hold ECO judges each buffer in the mode of its miss (``8f980a2``).

Revision B: ``eco-02`` and its first sign-off
---------------------------------------------

The slice's revision B ECO on ``slice-route-05``'s final slice (3 threads):
100 cells added, 0 moved, 513 removed (512 tie cells and one inverter), as in
``eco-trial-01``; final stage, GDS and views built, and ``make eco-equiv``
passed. Its first sign-off run (``signoff-14b``, recorded):

    SIGNOFF FAIL gve_slice_eco: design (the bench reaches inside the design: bind fakeregfile_64x64)

with 28 checks passing, among them frozen (its except lists name the three
clock-tree sinks and the 513 placement changes), slack (setup +6.3 ps, hold
+5.4 ps), lvs, routing, equivalence and IR, and
``eco_cells_added_and_moved`` at 100. The sign-off bench of revision B now
leaves out the accumulator monitor, whose bind into the accumulator macros
the design check refuses (``597eb41``); the project's own revision B bench
keeps it. A second run was under way when the machine stopped.

What is left
------------

- The top's hold ECO route: DRT-1231 in the timing ECO's database and the
  markers that stay when it is routed again.
- The top's functional setup misses on the core reset into ``u_slice3`` and
  the command-ready inputs, and the 80 ps between the slice's registers and
  the top's reference register in the probe.
- Revision B's slice sign-off without the bench bind; the top on revision
  B's views.
