Closure of the new layout, second pass: the AXI phase, the top's spare registers and west leg, revision B's route
==================================================================================================================

Runs ``top-route-17``, ``top-route-18``, ``eco-06`` and ``signoff-22`` to ``signoff-27``
--------------------------------------------------------------------------------------------

This pass changes the top's RTL for DONE across an AXI reset, lays the top
out again on ``slice-route-08``'s views, and routes revision B's ECO on
``slice-route-08`` afresh. Each flow change follows a cause read from
``top-route-16``'s and ``eco-05``'s own reports.

The AXI phase across an AXI reset (``830d85c``)
------------------------------------------------

``gve_clkrst`` cleared its phase registers with the synchronized AXI reset.
The AXI domain's DONE counter counts ``core_done`` from its first edge out of
reset, one core cycle before ``axi_phase`` first rises, so a done event raised
at the first ``clk`` edge after the release was counted at two ``axi_clk``
edges. The phase registers now clear only while both domains are in reset.
The bench's new test ``done_axi_reset`` (38 cases: the entry taken at each
edge R+2 to R+20 after the release, both ``axi_clk`` phases) failed 2 cases
before the change (DONE 2 at R+6 with ``axi_clk`` rising at R, at R+5 with
it falling) and passes all 38 after it.

Revision B's mutants (``20d8043``)
-----------------------------------

``signoff-22`` (revision B on ``eco-06``) passed every check but mutants: 25
of 30 caught against 26. Survivor 1 (``slice_ctrl.v:206``, bit 0 of the first
slot's tCCD_S stuck at 0 in the larger-of-two select) survived because no run
held a slow tile beside a faster one with reads alternating bank groups. The
new test ``held_timing`` does, and the pseudo-channel model catches the
mutant on a read spaced by 2 cycles where the tile's tCCD_S is 3. Survivors
17, 20 and 28 only move commands in time, by at most 14 cycles, and broke no
documented rule in a sweep of about 100 tile and timing mixes; 25 changes only
the accumulator macros' write masks. ``signoff-23``: 26 of 30 (86.7%), no
margin.

Revision B's route (``eco-06``, ``9220477``)
----------------------------------------------

On ``eco-05`` the first detailed route stopped on DRT-1231
(``u_drain/entry0_data[947]/SE`` without an access point), and the restart in
the same session went on from the router's own state, in which the freed
nets kept their old shapes: 64 markers (24 shorts, 21 end-of-line keep-outs,
13 spacing), the same after each round. The ECO now routes each time in a
new session on the layout as written, as the hold ECO does, and finishes on
the routed database in a session of its own. ``eco-06`` met the same DRT-1231,
restarted once and ended with no marker: 192 cells added, 0 moved.

The top's reference register (``top-route-17``)
-------------------------------------------------

The SDC refers the port delays to the register nearest the mean clock
arrival, chosen when it is read. The tree stage read it again before
estimating the wires, and the global-route stage read it on loading the
database. Without wires the choice was ``u_tree/res_credit[3]``, which three
far-branch buffers clock about 170 ps after the mean once the wires count
(``top-route-16`` had happened to choose a spare register of ``u_split``).
On the tree's estimates the channel inputs then read -147.5 ps at
``u_slice0/pc1_cmd_ready`` and -163.9 ps at ``u_slice1``'s; the global route's
setup repair ended at -104.0 ps and its hold repair stopped on RSZ-3009
(``insert_buffer`` at ``u_slice1/pc1_wdata[57]``). Both stages now read the
SDC after the placement estimates (``top-route-18``: setup repair ended at
-9.5 ps, hold at +5.4 ps).

The spare registers and the west leg (``top-route-18``, ``7e1e177``)
---------------------------------------------------------------------

``top-route-16``'s setup miss, slice 3's ``seg_ready`` into ``u_split``'s
spare registers (-24.9 ps at SS after the timing ECO), is not an early
clock: on its extracted wires the spare registers' mean arrival (early and
late averaged) was 719.7 ps against about 740 ps for the top's registers.
The launch clock runs down slice 3's trunk and tree and shares only the
``clk`` port with the capture clock, so the 5% derate takes about 70 ps, and
the path itself crosses the bus channel (about 220 ps of repeated wire).
The spare registers feed only ``u_split``'s output registers and each other,
with 638 ps of setup to spare, so their two gated trees are delayed behind
their gates. The step asked for 45 ps; its first round's estimate of 16 ps a
``BUFx4`` was low, and three buffers gave 81.2 ps.

``top-route-16``'s hold miss at FF, ``vu_vec_data`` into ``u_vecbuf``'s
vector write registers (-39.9 ps), came from one upper net of the register
tree, ``clknet_3_6_0_clk_regs``, which carried 18 leaf buffers over 82 x 35 um
of the west leg: the leaf buffer ``clkbuf_leaf_62_clk_regs`` took 127.3 ps at
FF, and its registers stood about 100 ps after the mean. The tree stage now
gives a tree net whose slowest sink slews over 100 ps at SS a copy of its
driver for the far half of its sinks (9 of 18 here).

The top's result (``top-route-18``)
------------------------------------

The layout was made at 10 threads (``gve_top_THREADS``) from synthesis on
``slice-route-08``'s views. Flow figures, functional mode:

=================================  ==============  ==============
stage                              setup at SS     hold at FF
=================================  ==============  ==============
global route, after repair         -9.5 ps         +5.4 ps
timing ECO                         +8.1 ps         +1.5 ps
first hold ECO (1 buffer)          +8.1 ps         +2.5 ps
second hold ECO (43 lifts)         +8.1 ps         +2.5 ps
=================================  ==============  ==============

Route repair's and both hold ECOs' detailed routes stopped twice on DRT-1231
at scan pins of ``u_tree``'s FIFO registers and ended with no marker after
their restarts.

``signoff-24`` on the first hold ECO's layout failed port skew (50.0 ps at SS
against 47.15 ps, 12 of 422 port registers over, ``u_vecbuf``'s vector write
registers) and levels, since the slice's run ``signoff-21`` predates the top
RTL change that its bench reads. The second hold ECO lifts the late port
registers, as the slice's does. Lifted as they stood,
``u_vecbuf/beat_address[7]`` (50.2 ps late, about 10 ps of setup from
``vu_vec_valid``) read -34.8 ps, so the cells on each late register's worst
setup path first move one flavour faster until its slack covers its
lateness and 10 ps. ``signoff-25`` signed the slice off again on the current
bench, and ``signoff-26`` signed the top off:

==============================  ===============  ===============
check                           ``signoff-24``   ``signoff-26``
==============================  ===============  ===============
setup at SS                     pass             +5.1 ps
hold at FF                      pass             +1.0 ps
port skew at SS (clk)           50.0 ps, FAIL    44.0 ps
clock slew at TT                \-               43.8 ps
IR drop at SS, VDD and VSS      pass             1.841%, 1.911%
worst slew at SS                \-               298.1 ps
power                           \-               410.7 mW
verdict                         FAIL             SIGNOFF PASS
==============================  ===============  ===============

The tightest figures are hold at FF (+1.0 ps, ``u_tree``'s level-1 carry
into a FIFO scan input) and setup at SS (+5.1 ps, ``scan_in[7]`` into
``u_tree``). ``make targets``: the IR sums are 2.280% (VDD) and 2.360% (VSS)
against 3%; the slice's utilization, 56.3%, is still over its band.
``make clock-report``: cross-level skew at most 15.6 ps. ``make scan-sim``,
``make xcheck-final`` and ``make route-report`` pass on ``top-route-18`` with
``slice-route-08``.

Revision B's top is ``top-route-18``'s layout with revision B's slice
views and GDS. ``signoff-27``: SIGNOFF PASS, no cell of the top changed,
setup +5.1 ps, hold +1.0 ps, port skew 44.0 ps, IR drop 1.911% on VSS, as
revision A's top.

Not run or open
---------------

- Flat timing (``make flat-sta``) on ``top-route-18`` with ``slice-route-08``:
  setup -30.9 ps at SS (``u_split/seg_data[55]`` into slice 3 through the
  slice's input hold buffers), hold -5.3 ps at FF (slice 3's ``res_data`` into
  ``u_tree``), against +5.1 ps and +1.0 ps at sign-off on the views.
- ``make views`` was not run on these layouts, and the README's picture is
  still ``top-route-15``'s placement.
- An interrupted run of ``make top-revb-final`` at the default of 12 threads
  rebuilt the top's stages from the floorplan to the global route before it
  was stopped; the signed-off final database, DEF, netlist and GDS are those
  of the 10-thread run, and revision B's top was copied from them by the
  same commands as ``flow/gve_top/revb.mk``. The top's default thread count
  is now 10, so ``make top-final`` rebuilds ``top-route-18``.
- The spare-register delay overshot: 81.2 ps for the 45 ps asked.
- The slice's utilization target stays open.
