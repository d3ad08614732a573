=======================
Haven-GVE specification
=======================

Haven-GVE is the GEMV reduction and broadcast engine of an HBM-PIM host
controller, built in ASAP7 for 1.06 GHz. One engine serves four HBM3 channels,
which are eight pseudo-channels (PCs), and the accelerator carries 24 engines.
The HBM3 banks hold INT8 MAC units. The engine writes your input vector into
the banks' input buffers, issues MAC commands and column reads, and adds up the
INT32 partial sums that the banks return. It is built as four hardened channel
slices (``gve_slice``, placed as ``u_slice0`` to ``u_slice3``) and a shared top
(``gve_top``), with 40 SRAM macros in all.

What you can observe at the ports and registers is given in "Haven-GVE
interface": ports, registers, command encoding, bank model, weight layout,
ordering rules and resets. This specification says how the engine meets it.
The faults that a review of the plan found, with their fixes and the runs that
cover them, are listed in "Haven-GVE design review". The protocol models of the
command scheduler and the accumulator pipeline, what they found, what their
writer had to decide and what they leave out are given in section Model
checking, where each counterexample has its testbench case. The die as it was
first placed, with its pins, power grid and bump array, is described in
"Haven-GVE integration notes".

Function
========

You write a tile descriptor over AXI4-Lite and stream the tile's INT8 vector on
the vector port. The top splits the tile over the four channels. Each slice
stages its vector segment, writes it into the input buffers of its two PCs'
banks, issues the MACs, reads the partial sums back and adds the beats of each
group of eight rows. For column-mapped (K-cache) tiles the top's adder tree then
adds the four slices lane by lane. Row-mapped (V-cache) tiles bypass the tree,
because each slice owns whole groups. Results leave on the result port with a
lane-valid bit per lane. The two mappings follow the CD-PIM paper (Y. Lin et
al., arXiv:2601.12298, section III-C).

At full rate each PC takes one read beat per cycle, eight per cycle for the
engine, while the next tile's vector load and broadcast overlap the current
tile's reads. The testbench's ``workload`` run must sustain at least 7.6 beats
per cycle, which is the specification's limit ``bench_beats_per_cycle``. It
streams K tiles of 512 by 4,096 and 256 by 4,096 and V tiles of 1,024 by
1,024 at the bench timing and a read latency of 20 cycles, and measured 7.82
beats per cycle (run ``bench-02``).

Levels and sizes
----------------

=============  ==============================  =======================  ===============================================
level          instances                       planned cells            macros
=============  ==============================  =======================  ===============================================
``gve_slice``  ``u_slice0`` to ``u_slice3``    about 26,000 each        8 ``fakeregfile_64x64``, 1 ``fakeram7_64x256``
``gve_top``    one                             about 14,000 of its own  4 ``fakeram_256x128``
=============  ==============================  =======================  ===============================================

Slice ``c`` serves channel ``c``. The lookahead queue depth per PC,
``LOOKAHEAD_DEPTH``, moves the slice's size most. It was planned at 16 and is
accepted from 8 to 32, and it is set to the value in that range that brings
the slice nearest its planned size while the ``workload`` run still meets its
throughput. Since the scheduler was pipelined (section Command scheduling) the
throughput no longer depends on the depth, so ``LOOKAHEAD_DEPTH`` is 8.

The first synthesis, with the flow's Yosys script, gave the sizes below. Cells
are counted without buffers and ties, and macros are not counted.

==================================  ==========  ======================================================
unit                                cells       notes
==================================  ==========  ======================================================
``gve_slice`` at depth 8            31,044      about 32,800 at depth 16 and 37,300 at 32
``slice_drain``                     8,538       2,104 of its 2,355 flops are the eight
                                                completion FIFO entries of 263 bits
``slice_sched``, each               6,404       6,475 for PC 1
``slice_accum``, each               2,798
``slice_gather``, each              1,321
``slice_stage``                     829
``slice_ctrl``                      569
``gve_top``, own logic              20,421
``gve_tree``                        13,537      5,228 flops, 4,320 of them in the alignment FIFOs
``gve_resbuf``                      2,240
``gve_split``                       1,466
``gve_axil``                        1,258
``gve_ctrl``                        1,215
``gve_vecbuf``                      685
==================================  ==========  ======================================================

Both levels exceed the plan's estimates, the slice by about 5,000 cells
(19%) and the top by about 6,400 cells (46%). No function was cut to reach the
plan's figures, and no logic was added to reach a size. Two thirds of the
slice's cells are in the drain and the two schedulers, and two thirds of the
top's are in the adder tree, whose alignment FIFOs alone hold 4,320 bits. The
floorplan is sized from these figures (section Floorplan).

Targets
-------

Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF, and power and
static IR drop at SS, all with on-chip variation.

=========================================  ==========================================
target                                     value
=========================================  ==========================================
core clock ``clk``                         943 ps (1.06 GHz)
AXI clock ``axi_clk``                      1,886 ps (530 MHz), divided from ``clk``
scan shift                                 5,000 ps (200 MHz)
clock uncertainty                          28 ps setup, 8 ps hold
derate                                     5% on cells and nets, 10% on the SRAMs
channel ports ``pcN_``                     377 ps in and out, against ``clk``
vector unit ports ``vu_``                  470 ps in and out, against ``clk``
AXI4-Lite ports ``axi_``                   940 ps in and out, against ``axi_clk``
SLVT cells                                 at most 25% of cells
utilization                                52% in the slice, 54% for the top logic
channels between slices                    at most 12 um
routing layers                             M1 to M6 in the slice, M1 to M7 at the top
static IR drop                             3% per rail (0.6% slice, 2.4% top)
=========================================  ==========================================

Tile formats
============

A tile is R rows by C columns of INT8 weights, and a group is eight consecutive
rows, which is one 256-bit accumulator entry of eight INT32 lanes. The ranges of
R and C, and the weight layout in the banks, are in "Haven-GVE interface",
sections Data model and Weight layout. In both formats the two PCs of a channel
hold the same rows, PC 0 the lower half of the channel's columns and PC 1 the
upper half.

======  =================================  ==============================================  ========================
format  columns per channel                rows per channel                                result
======  =================================  ==============================================  ========================
K       C/4, at most 1,024                 all R, at most 512                              the tree adds the four
                                                                                           slices lane by lane
V       all C, at most 1,024               whole groups, group g in channel g mod 4,        the tree is bypassed
                                           at most 32 groups
======  =================================  ==============================================  ========================

Each limit comes from a memory or from the bank model:

==================================  =========  ===========================================================
limit                               value      set by
==================================  =========  ===========================================================
C in K tiles                        4,096      a vector buffer SRAM, 256 words of 16 INT8
columns per channel                 1,024      a staging SRAM half, 32 words of 32 INT8
chunks per PC, N                    16         16 banks, one 32-column chunk each in K tiles
groups per PC in K tiles            64         64 accumulator entries, so R is at most 512
groups per tile in V tiles          128        a result buffer half of 128 entries, so R is at most 1,024
groups per slice in V tiles         32         R at most 1,024, dealt over four slices
==================================  =========  ===========================================================

Both formats use the same bank layout ("Haven-GVE interface", section Weight
layout). Bank ``j`` holds chunk ``j``, and its input buffer is loaded once a
tile by a register write (WR) of its own. Group ``h`` of a slice in a V tile
lies in row ``B + h/4`` and slot ``h mod 4``, as group ``g`` of a K tile lies
in row ``B + g/4`` and slot ``g mod 4``. A group is complete once a slot of
every bank that holds a chunk has been read, so groups complete evenly through
the tile in both formats. Column code 3 is reserved.

Descriptors per slice
---------------------

``gve_ctrl`` gives every slice its own descriptor. With ``G = ceil(R/8)``
groups in the tile, slice ``c`` receives:

=================  ======================  =====================================================
slice port         K tile                  V tile
=================  ======================  =====================================================
``tile_groups``    G                       ``Gc = ceil((G - c)/4)``, groups ``g = 4h + c``
``tile_rows``      R                       ``8 Gc``, less ``8 - R mod 8`` for the slice that
                                           holds group ``G - 1`` when ``R mod 8`` is not 0
``tile_chunks``    C/256                   C/64
segment            C/64 beats, columns     C/16 beats, all columns
                   ``c C/4`` upward
=================  ======================  =====================================================

A slice with ``Gc = 0`` receives neither a descriptor nor a segment. In V
tiles only the slice that holds row R-1 has nonzero low bits in ``tile_rows``,
so in revision B that slice alone masks lanes. In K tiles all slices get R,
and all four mask the same lanes.

Units
=====

Top units
---------

==============  ===========  ==============================================  ====================================
unit            clock        pipeline                                        storage
==============  ===========  ==============================================  ====================================
``gve_axil``    ``axi_clk``  port registers, register access, response       registers, two-entry descriptor
                             register                                        queue, counters
``gve_ctrl``    ``clk``      queue pop in a phase cycle, slice descriptors   running and next tile, buffer halves
                             registered, ``tile_`` and ``cfg_`` registers
``gve_vecbuf``  ``clk``      ``vu_vec_`` port register, SRAM write           2 ``fakeram_256x128``
``gve_split``   ``clk``      SRAM read, ``seg_`` output register             none
``gve_tree``    ``clk``      alignment FIFO, level 1, level 2                4 FIFOs of 4 entries, 270 bits each
``gve_resbuf``  ``clk``      SRAM write, or drain read and ``vu_res_``       2 ``fakeram_256x128``
                             register
``gve_clkrst``  both         two-stage reset synchronizers, ``axi_phase``    none
==============  ===========  ==============================================  ====================================

``gve_axil`` is the AXI4-Lite slave and register file. A push copies the
descriptor and the timing registers into the queue, so a later register write
or an AXI reset never reaches a tile in flight. The timing registers reset to
their slowest legal setting.

``gve_ctrl`` takes the queue head and computes the four slice descriptors. It
starts a tile on the slices only when a result buffer half is free, so a tile
never runs without a place for its results, even while the result port is held
low for several tiles. It overlaps the next tile's vector load and broadcast
with the current tile's reads.

``gve_vecbuf`` holds two vectors in ping-pong, one SRAM each. One is loaded at a
beat per cycle while the other is read by ``gve_split``, so neither SRAM is
loaded and read in the same cycle.

``gve_split`` sends each slice its segment on one shared 128-bit ``seg_`` bus
with a ``seg_valid`` per slice. In K tiles the slices take their quarters one
after the other. In V tiles each slice that received a descriptor takes all
beats, and the split asserts ``seg_valid`` only for those slices and waits only
for their ``seg_ready``. A slice without a descriptor would otherwise hold the
broadcast forever, or keep the segment as the vector of its next tile.

``gve_tree`` is the eight-lane, four-input INT32 adder tree in two registered
levels. Each input has a four-entry alignment FIFO, and a freed entry returns a
credit to its slice. In K tiles the tree adds the four FIFO heads of one group,
two pairs in level 1 and their sums in level 2, and the lane-valid bits are
those of the slices. In V tiles the same registers carry one slice's group in
each slot of a fixed rotation of four slots, one slot per slice, and result
entry ``4h + c`` is written for group ``h`` of slice ``c``.

``gve_resbuf`` places its two SRAMs side by side, lanes 0 to 3 and lanes 4 to 7,
which gives 256 entries of 256 bits, used as two halves of 128 entries (1,024
results) for double buffering. Tree writes take priority, and the result port
drains the other half in the remaining cycles. A half drains only after all its
entries are written. The lane-valid bits of a tile's last entry, by address and
not by write order, are kept for each half.

``gve_clkrst`` holds the two reset synchronizers and derives ``axi_phase``
(section Clocks).

Slice units
-----------

====================  ==================================================  ============================================
unit                  pipeline                                            storage
====================  ==================================================  ============================================
``slice_ctrl``        ``tile_`` and ``cfg_`` port registers, descriptor   two descriptors, each with its timing values
                      slots, timing in force                              and the low three bits of ``tile_rows``
``slice_stage``       ``seg_`` port register, two beats assembled, SRAM   1 ``fakeram7_64x256``
                      write, broadcast read into a scheduler's write
                      data buffer
``slice_sched``, ×2   command generator, push register, queues with       ``LOOKAHEAD_DEPTH``/2 PRE and ACT commands,
                      eligibility flops, issue, ``pcN_cmd`` register      ``LOOKAHEAD_DEPTH``/2 column commands, a MAC
                      with a skid entry                                   request per bank, bank state, timers, two
                                                                          words of write data
``slice_gather``, ×2  tag written at issue, read as the beat arrives      32-entry tag FIFO
``slice_accum``, ×2   read, then select, add and sum register, then       4 ``fakeregfile_64x64``, sum and write-back
                      write-back                                          registers
``slice_drain``       completion FIFO, PC combine, ``res_`` register      four-entry completion FIFO per PC, credits
====================  ==================================================  ============================================

Each unit registers the slice's ``rst_n`` in a flop of its own (section
Resets).

``slice_ctrl`` accepts a descriptor with its ``cfg_`` values and holds it for
the whole tile. It holds at most two descriptors, the running tile and the
next, and stores the low three bits of ``tile_rows`` with each. A slot is
released once both schedulers have retired its tile. While two descriptors are
held, each timing field in force is the slower of their two values, because
the commands of both tiles can wait in the queues together. After reset it
holds the schedulers for 64 cycles.

``slice_stage`` keeps the segment in a single-port SRAM used as two halves of 32
words (1,024 INT8), so the next segment loads while the current one is
broadcast. Two ``seg_`` beats are assembled into one 256-bit word, one 32-column
chunk, so a load takes the SRAM at most every second cycle. Loads win the SRAM,
and broadcast reads take the other cycles. ``seg_ready`` is low while the half
to be loaded is still being broadcast. A broadcast read with priority would
otherwise drop the loads of the next V tile. Broadcast reads alternate between
the PCs and fill each scheduler's buffer of two words in chunk order.

``slice_sched`` expands each tile into its PC's commands (activates, register
writes, MACs, reads and precharges) in the order of the weight layout and
issues them (section Command scheduling).

``slice_gather`` writes a tag for each issued read: the accumulator entry, the
group's first and last beat, and the tile's last group. Beats return in issue
order, so the tag FIFO head always belongs to the next beat. A tag is held from
the read's issue until the cycle after its beat arrives, a little longer than
the read latency, so at a latency of 32 cycles the 32 entries limit a PC to
about 0.93 beats per cycle.

``slice_accum`` sums each PC's beats by read-add-write in four two-port register
files, two lanes per macro, 64 entries of eight lanes. A group's first beat
writes without adding, so entries are reused without clearing. Write masks are
driven per lane, one net per lane. The loop is described in section Accumulate
loop.

``slice_drain`` adds the two PCs' sums of a group as soon as both have taken
the group's last beat, sets the lane-valid bits and sends the result on
``res_``. A PC's sum that finds no partner yet waits in that PC's four-entry
completion FIFO. The drain holds four result credits after reset, one for each
entry of the tree's alignment FIFO. It never reads the accumulator macros,
whose read ports the next beats need.

Command scheduling
------------------

Each PC's scheduler generates its tile's commands, queues them and issues one
row command and one column command in each cycle as one command beat. In a
tile's first phase the command generator emits a register write and an
activate for every bank that holds a chunk. It then reads the tile one bank row
at a time, group by group and bank by bank, while it precharges and activates
the banks for the next row. Banks are visited in bank-group order (0, 4, 8,
12, 1, 5 and so on for 16 chunks), because reads to one bank group must be
tCCD_L apart and reads to different bank groups only tCCD_S apart. A following
tile with the same number of chunks runs on without a gap.

The scheduler is pipelined as follows:

- The generator's row and column commands pass a push register into two
  queues. PRE and ACT commands go to a queue of ``LOOKAHEAD_DEPTH``/2 entries,
  from which the oldest eligible command issues. Reads and register writes go
  to a queue of ``LOOKAHEAD_DEPTH``/2 entries that issues in order from its
  head.
- A MAC is not queued. It is requested by the column command that must issue
  before it, which is the bank's register write in the first phase, or the
  bank's last read of a row for the MAC of the next row. The request becomes
  eligible in the beat after that command issued, once the bank's row is open.
  A requested MAC takes the row command slot ahead of any PRE or ACT, lowest
  bank first, because the reads wait for it.
- Eligibility is kept in flops, computed a cycle ahead from registered state.
  An entry whose bank had a row command issued in that cycle, and an ACT that
  follows an ACT, wait one cycle more, so the flops never show an entry
  eligible that the new state forbids.
- Every issue step, an empty one too, passes the ``pcN_cmd`` port register in
  order, with a skid entry for the step made while the port stalls, so a low
  ``cmd_ready`` never shortens a gap that the timers counted.

Besides the DRAM timing rules of "Haven-GVE interface" (section Command beat
and bank model), the scheduler keeps these rules:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - rule
     - reason
   * - Column commands issue in the order of the tile's command stream. Only
       row commands are reordered.
     - The gather writes a group's first and last marks from that order, and a
       group's last read must never pass an older group's last read, of the
       same tile or the one before. The models showed both to be needed
       (section Model checking).
   * - A register write to a bank issues only once every MAC queued before it
       for that bank has issued and tMAC has passed.
     - The MAC would otherwise use the next tile's vector, for example when
       the last MAC to a bank waits for tFAW.
   * - A MAC issues only after every older register write and column read to
       its bank was accepted in an earlier beat.
     - A MAC that overtakes a write computes with the old vector, and one that
       overtakes a read replaces the slot before it is read. Earlier beats
       keep the MAC independent of the order of two commands within one beat.
   * - A group's first read waits until the accumulator entry's previous group
       has completed, which is when its last read has issued.
     - Its first beat overwrites the entry, which must not still hold an
       unfinished group. Column commands in order keep this rule by
       construction.
   * - The last reads of two groups issue at least four cycles apart.
     - At most one completion per slice then falls in any period of the tree's
       four-slot rotation, so no group waits for another.
   * - The last read of group g+1 issues only after the other PC has issued
       the last read of group g.
     - The two PCs stay within one group of each other, so a group's two sums
       meet in the drain without waiting behind older groups.
   * - A group's last read issues only once an entry of its PC's completion
       FIFO (four entries) and a result credit for the group are reserved.
     - A completed group can always be stored and sent, so no completion
       overwrites one that still waits for a credit.
   * - At most 32 reads are in flight.
     - The tag FIFO has 32 entries.

The models found two of these rules redundant for safety. While the
completion FIFO has as many entries as there are result credits (four each),
the credit reservation alone keeps the FIFO from overflowing, and no error was
found without the partner rule. Both rules are kept, because they bound the
skew between the PCs and keep the 11-cycle budget of section Result path free
of contention.

The outcome that you can observe when two requests meet on one bank or entry is
given in "Haven-GVE interface", section Ordering rules.

The read rate was measured in a simulation of the slice alone, outside the
testbench, with six tiles back to back at the bench timing, ``cmd_ready``
always high and each result credit returned three cycles after its result. It
agreed within 0.001 at depths 8, 16 and 32. The engine's rate was measured in
the top-level testbench (``+test=tiles``) with six tiles of the same shape back
to back at the bench timing and ``cmd_ready`` always high (K tiles of 512 rows
by 4,096 and 2,048 columns, V tiles of 1,024 rows by 1,024 and 512 columns).
Both are given in read beats per cycle of PC 0:

=====  ==========================  ==========  ==========  ==========  ==========
tile   chunks and groups per PC    slice, 20   slice, 32   engine, 20  engine, 32
=====  ==========================  ==========  ==========  ==========  ==========
K      16 and 64                   0.986       0.931       0.986       0.931
V      16 and 32                   0.972       0.920       0.975       0.921
K      8 and 64                    0.958       0.758       0.957       0.779
V      8 and 32                    0.946       0.753       0.809       0.707
=====  ==========================  ==========  ==========  ==========  ==========

The column headings give the read latency in cycles. At a latency of 32 cycles
the tag FIFO limits tiles of 16 chunks to about 0.93. Tiles of 8 chunks are
limited by the four result credits. A credit returns about L + 9 cycles after
the last read of its group, at a read latency of L, so a PC reads at most about
4N/(L + 9) beats per cycle with N chunks. That bound holds for K tiles in the
engine. V tiles of 8 chunks, which last only 256 read cycles a PC, read less
in the engine than in the slice alone and less than the bound, so the engine's
figures apply to them. What sets the gaps between those short tiles in the
engine has not been traced.

Accumulate loop
---------------

The accumulate loop adds same-address beats from successive banks back to back,
so it closes in one cycle. In the cycle that a beat reaches the slice pin, the
register file is read at the entry of the tag FIFO head. No pin drives the
read, because every port is registered. The register file is therefore read in
each cycle at the entry of the next expected beat, and the read is discarded
when no beat arrives. In the next cycle the read data, the forward select and
the 32-bit add close into the sum register. The sum is written back to its
entry in the cycle after that, from the sum register, and is kept for one more
cycle in a write-back register.

The register file returns the old word when a read and a write of one entry
meet in a cycle, and a sum reaches its entry two edges after its own read. A
beat one cycle behind a beat of the same entry therefore takes the sum register
instead of the read data, and a beat two cycles behind takes the write-back
register. The select takes zero for a group's first beat.

=====================================================  ==========
item                                                   ps
=====================================================  ==========
period                                                 943
setup uncertainty                                      28
register file clock to read data, 218 typical, +10%    240
sum register setup (``SDFHx1`` at SS)                  55
left for the four-way select and the add               620
=====================================================  ==========

The write port takes its data from the sum register, so the hold buffers that
the register file's 50 ps of hold needs stay off the loop. Skew between the
accumulator macros' clock pins and the sum registers adds to or takes from the
loop, so both hang on the same clock leaves.

Result path
-----------

A group's last beat reaches the result buffer within 11 cycles of the slice
pin, counted from the pin of the beat that completes the group. For K tiles
this is the latest of the four slices.

=========  ====================================================================
cycle      stage
=========  ====================================================================
1          slice input register, accumulator read
2          forward select, add, sum register
3          write-back, PC combine of the two sums (or of the completion FIFO
           heads), lane-valid bits, slice result register
4          tree input register at the inner corner of the notch
5, 6       tree levels (K), or the same registers in bypass (V)
7          result buffer write
up to 3    V tiles: wait for the slice's slot in the four-slot rotation
1          spare, for a repeater flop in the bus channel if the wire needs one
=========  ====================================================================

A tile's first result entry is offered within 15 cycles of its last read beat
when no other half is draining.

.. include:: model_checking.rst

Memories
========

Each SRAM is reached through its wrapper, which also holds the behavioural
model, because the kit's ``fakeram7_64x256`` model is an empty stub and its
``fakeregfile`` model has the wrong ports.

=============  ======================  ======================  =========  =========  ==========  ==========================================
memory         macro                   wrapper                 count      words ×    ports       contents
                                                                          bits
=============  ======================  ======================  =========  =========  ==========  ==========================================
vector buffer  ``fakeram_256x128``     ``gve_sram_256x128``    2          256 × 128  one         one tile's vector each, 4,096 INT8
result buffer  ``fakeram_256x128``     ``gve_sram_256x128``    2          256 × 128  one         lanes 0 to 3 or 4 to 7 of 256 entries
staging        ``fakeram7_64x256``     ``gve_sram_64x256``     1 a slice  64 × 256   one         two halves of 32 chunks
accumulator    ``fakeregfile_64x64``   ``gve_rf_64x64``        8 a slice  64 × 64    one read,   two lanes of 64 entries, bit write mask
                                                                                     one write
=============  ======================  ======================  =========  =========  ==========  ==========================================

Each macro samples its address at a clock edge and gives the read data 218 ps
after that edge (240 ps with the derate), so the data is used in the next
cycle. Setup and hold are 50 ps at each pin. The views are typical only, so
any figure that rests on them is an estimate. The macros' areas and powers
are:

======================  ============  =========  ======
macro                   size (um)     um2        mW
======================  ============  =========  ======
``fakeregfile_64x64``   8.36 × 28     234.1      3
``fakeram7_64x256``     33.25 × 46.8  1,556.1    4
``fakeram_256x128``     16.72 × 84    1,404.5    6
======================  ============  =========  ======

Clocks
======

=============  ===============================================  ===========  ========
clock          source                                           period       mode
=============  ===============================================  ===========  ========
``clk``        port ``clk``                                     943 ps       func
``axi_clk``    port ``axi_clk``, a generated clock of ``clk``   1,886 ps     func
               divided by two
both           both ports carry the scan clock                  5,000 ps     shift
=============  ===============================================  ===========  ========

``axi_clk`` is divided by two from ``clk`` outside the engine, and each of its
rising edges falls on a rising edge of ``clk``. It enters at a port beside the
AXI4-Lite pins, so the master and the engine agree on its phase, and the SDC
declares it as a generated clock of ``clk``. An ``axi_clk`` made inside the
engine would take its phase from the reset release, and an input with 940 ps
outside would then arrive 25 ps late before any inside delay. No clock is
asynchronous. Paths between ``clk`` and ``axi_clk`` are timed as single-cycle
paths of the core clock, with no exception.

``gve_clkrst`` derives ``axi_phase`` in the core domain from a toggle flop on
``axi_clk``. It is high in the core cycle that ends on an ``axi_clk`` edge.
Events between the domains follow two rules:

- A core event into the AXI domain is held until a cycle with ``axi_phase``
  high has ended. A one-cycle core pulse would otherwise fall between two
  ``axi_clk`` edges and be lost, and a queue pop lost this way runs a tile
  twice.
- The core domain takes an AXI-domain event only in a cycle with ``axi_phase``
  high. An ``axi_clk`` event lasts two core cycles and would otherwise be
  counted twice.

Resets
======

There are two resets, both active low: ``rst_n`` for the core domain and
``rst_axi_n`` for the AXI domain. Each may change at any time, and both of its
edges pass a two-stage synchronizer (``gve_reset_sync``) in its own domain,
and the top's logic takes the synchronized reset through one more register.
There is no asynchronous assertion path, because the ASAP7 scan flop has no
asynchronous reset, and all logic uses synchronous reset. In scan test
(``test_mode`` at 1) each synchronizer is bypassed, and its port drives the
reset directly.

The slices receive the top's synchronized core reset from the second stage.
Each unit of the slice registers it in a flop of its own, so the slice's reset
pin, like every other input, is captured at the slice boundary and drives one
flop per unit, and the slices enter reset in the same cycle as the top's core
logic. The flops of the port handshakes, at both levels, take the reset a
cycle ahead of the logic behind them (the slice's from its pin, the top's from
the second stage) and are released with that logic, so no port offers or takes
a transfer in a cycle in which the logic behind it is in reset. A reset takes
effect three to four cycles after the port falls. Because both edges are synchronized, a short pulse can be lost in
the first stage. Hold each reset low for at least four cycles of its own
clock, 3,772 ps for ``rst_n`` and 7,544 ps for ``rst_axi_n``.

A reset of either domain alone leaves the other running:

- ``rst_n`` resets the top's core logic and the four slices. Tiles that the
  core had taken from the queue are lost, and descriptors still queued stay in
  the AXI domain and run after the reset. A done event that a tile earned
  before the reset still reaches DONE, because the events owed to the AXI
  domain are cleared only by the AXI reset, and the AXI phase keeps running
  through a reset of one domain alone. The channel controllers are not
  reset, so reads issued before the reset can still return and banks can still
  be open. For 64 cycles after the release a slice therefore issues no command
  and drops all read beats, which covers the longest read latency (32 cycles)
  and the longest DRAM timing window (tFAW, 63 cycles). It then precharges all
  16 banks of each PC before it starts a tile.
- ``rst_axi_n`` resets the register file, the descriptor queue, the
  counters and the done events owed to DONE. Tiles already in the core domain
  finish with the timing values that their descriptors carry, and their
  results still leave; DONE counts each one whose last result leaves from the
  AXI domain's first edge out of reset, exactly once.

The AXI phase stops only while both domains are in reset, when neither can
raise or count an event. After the release of either reset it runs on from
the other domain's, or starts held low until it is aligned, so each event is
handed over exactly once.

No port accepts a transfer while the logic behind it is in reset. The ports
that are held low, and the exact outcome of each reset, are given in
"Haven-GVE interface", section Resets.

Modes
=====

There are two modes, ``func`` and ``shift``. Both use 28 ps of setup and 8 ps of
hold uncertainty and the derates of section Targets.

=========  ===================================  ==========================================
mode       case analysis                        timed
=========  ===================================  ==========================================
func       ``test_mode`` 0, ``scan_en`` 0       ``clk`` and ``axi_clk`` at their periods
shift      ``test_mode`` 1, ``scan_en`` free    both clocks at 5,000 ps, scan paths and
                                                functional paths
=========  ===================================  ==========================================

On ASAP7 an integrated clock gate whose test enable is held at 1 passes no edge
in OpenSTA. If ``shift`` set ``scan_en`` to 1, the registers behind a clock
gate would go untimed, and ``func`` does not time scan paths at all. The
``shift`` mode therefore leaves ``scan_en`` free, so the gates pass the
clock and the chains are timed at SS and FF. The flow's own SDC leaves both
``scan_en`` and ``test_mode`` free, so that placement, clock tree synthesis and
repair see shift paths and fix their hold too.

The SDC is in ps and fF. Port delays are written with ``at_mean_arrival``, so
they count from the mean clock arrival at the port registers.

Floorplan
=========

The die is an L that wraps the HBM subsystem's sideband and thermal controller
in the notch at its northeast corner. The notch is a placement and routing
blockage on every layer, and no pin is on its edges. The south leg holds the
four slices, channels 0 to 3 from west to east, above a band of rows along the
die edge that holds the channel ports' buffers. The west leg above slices 0 and 1 holds the top logic and its four
SRAMs. The bus channel under the notch takes the buses of slices 2 and 3 to
the west leg, and holds only repeaters and pipeline flops (a soft blockage).

The figures in this section come from the first synthesis and placement, as
given in "Haven-GVE integration notes", section Outline. They replace the
plan's estimates, which are kept below for comparison. All coordinates are in
um from the die's southwest corner.

Sizes
-----

The slice's core is sized for 52% utilization from a synthesized netlist at
``LOOKAHEAD_DEPTH`` 16 and the growth that the slice's first placement
measured. The slice at the depth of 8 that is built is smaller than that
netlist.

=====================================  ==================  =================================================
figure                                 value               derivation
=====================================  ==================  =================================================
standard cells at synthesis            4,582 um2           31,589 cells, 7,393 of them flops
scan flops                             539 um2             7,393 × (0.3645 - 0.2916)
port buffers and taps                  313 um2
placement repair                       384 um2
placed standard cells                  5,818 um2
macros                                 3,429 um2           8 × 234.1 + 1,556.1
slice core                             17,782 um2          (5,818 + 3,429) / 0.52
slice core outline                     121.716 × 146.07    the plan's aspect of 110 by 132
slice outline                          123.876 × 148.23    the core and a margin of 1.08 um on each side
=====================================  ==================  =================================================

The die follows from the slice's outline and the top's cells:

=====================================  ==============================  =================================================
figure                                 value                           derivation
=====================================  ==============================  =================================================
slices at x                            4.320, 138.240, 272.160,        a grid of 0.432 um, the common multiple of the
                                       406.080                         site width and the M5 track pitch
channels between slices                10.044 um                       no rows, a halo of 1.08 um on each slice
port band                              534.006 × 3.24                  12 rows from y 0.27, the channel port buffers
                                                                       and the hold delay of the channel paths
slices at y                            5.184                           the band, two rows and the halo, on a grid of
                                                                       0.576 um
south leg                              534.006 × 148.230               4 × 123.876 + 3 × 10.044, strips of 4.32 and
                                                                       4.05 um at the west and east ends
top cells                              4,082 um2                       20,421 cells after scan replacement, 0.20 um2
                                                                       on average
top macros                             5,618 um2                       4 × 1,404.5
west leg                               175 × 111.51                    x 0 to 175, y 153.414 to 264.924, grown until
                                                                       cells × 1.10 and SRAMs fill 54% of its core
bus channel                            359.006 × 26                    x 175 to 534.006, y 153.414 to 179.414
notch                                  359.006 × 85.51                 x 175 to 534.006, y 179.414 to 264.924
die bounding box                       534.006 × 264.924               141,471 um2
die area                               110,772 um2                     the bounding box less the notch's 30,699 um2
=====================================  ==============================  =================================================

The plan had derived the slice from 26,000 cells at an average of 0.16 um2
(about one scan flop, ``SDFHx1`` at 0.365 um2, for every four gates of about
0.1 um2): (4,160 + 3,429) / 0.52 gave 14,594 um2 and an outline of 110 by 132
um. With 14,000 top cells of the same average, that gave a die of 478 by 222
um with a notch of 303 by 64 um, and a west leg of 175 by 90 um at 49.9%. Both
levels came out larger (section Levels and sizes), and the top's cells
average 0.20 um2 after scan replacement, because the top is heavy in flops.
The die therefore grew by 56 um in x and 37 um in y, and the notch is larger
than the plan's.

West leg
--------

The four ``fakeram_256x128`` stand upright (R0 or MY). Turned R90, their M4
pins would lie along a horizontal edge, where a via to them overhangs the
macro's M4 obstruction. The vector buffers stand at the west edge with their
pins facing east, beside the ``vu_`` pins. AXI4-Lite is under the north edge.
The tree takes the leg's east end, from x 122 to the notch's inner corner at
(175, 174.23), where the four result buses meet, with the result buffer pair
just west of it, pins facing each other across a channel of 12 um. The
macros' positions are given in "Haven-GVE integration notes", section West
leg.

Slice
-----

The channel port registers are in a band along the south edge. Each PC's four
accumulator macros stand in a column of two facing pairs (MY to the west and
R0 to the east) against its own side of the core, PC 0 in the west and PC 1 in
the east, lanes 0 to 3 below and 4 to 7 above. The pin edges of a pair share
a channel of 14 um that holds the accumulate logic of those lanes. Each macro
brings 210 pins to its 28 um pin edge. The middle of the slice is kept free of
macros, because the write data, commands and completions cross it from north
to south. The staging SRAM stands against the north edge, just east of the
north pins, with its pins facing west towards the ``seg_`` pins. A macro's pins
never face a die edge, or another macro closer than 10 um.

The slice's north pins (472, including clock, reset and scan) lie in the
western 46 um of its north edge, in the order control, result, segment. One
abstract serves all four slices, and this keeps slice 1's pins near the west
leg. They span about x 140 to 185 um, so their last 10 um, the east end of the
segment pins, lie under the bus channel, which the shared ``seg_data`` bus
also follows to slices 2 and 3. The south edge carries the 1,086 channel port
pins of its two PCs, PC 0 west of PC 1.

Bus channel
-----------

At the notch's inner corner the bus channel carries the result, ``tile_``,
``cfg_``, ``seg_valid`` and ``seg_ready`` nets of slices 2 and 3 (336 each),
the shared 128-bit ``seg_data`` bus and 14 reset and scan nets: about 815
horizontal wires. The channel's 26 um offer about 1,525 horizontal tracks (578
on M2 at six usable tracks per row, 541 on M4 and 406 on M6), so the wires
take 53% of them. On M4 and M6 alone they would take 86%, so a share of them
must use M2 between the repeaters. The buses from slice 3's north pins (x 407
to 453) to the tree (x 122 to 175) are about 230 to 330 um long.

Routing and pins
----------------

The slice routes on M1 to M6, supply included, and its signal pins are on M5.
The top routes signals on M1 to M7, and over the slices on M7 only. The
``vu_`` pins (396) are on M6 on the west edge of the west leg, because a wire
from there must cross the vector buffers, whose obstruction covers M1 to M4.
The AXI4-Lite pins (106), ``axi_clk`` among them, and the 23 clock, reset and
test pins are on M5 on the north edge of the west leg. The 4,344 channel port
pins are on the south edge, each straight below the slice pin that it serves
through its buffer in the port band, so they are in channel order. The pin positions are given in "Haven-GVE
integration notes", section Pins.

Power and IR drop
=================

Power is estimated at TT (0.7 V) until the first power run replaces it:

======================  =================  ===============  =============
level                   macros             logic            total
======================  =================  ===============  =============
slice                   28 mW              about 40 mW      68 mW
top                     24 mW              about 20 mW      44 mW
engine                  136 mW             about 180 mW     316 mW
======================  =================  ===============  =============

Over its placed outline of 123.876 by 148.23 um a slice draws about 3.7
W/mm2, of which its SRAMs draw 1.52 W/mm2, and about 97 mA from each rail.

The static drop limit of 3% per rail (18.9 mV at 0.63 V) is judged at SS and
shared between the levels, because their drops add:

=======  =======  =========  ===================================================
level    share    at 0.63 V  path
=======  =======  =========  ===================================================
slice    0.6%     3.78 mV    from the slice's M6 supply pins to its cells
top      2.4%     15.12 mV   from the bumps, down the top's M7 to M9 mesh, to
                             the slices' M6 pins and the top's cells
=======  =======  =========  ===================================================

The SRAMs' powers are fixed in mW (3 mW per 64x64 macro, 4 mW per 64x256 and 6
mW per 256x128), so at 0.63 V they draw 11% more current than at 0.7 V, and
their drop as a share of the supply is about 23% larger.

The top's power mesh uses M7 to M9 and is fed at the bump array that
"Haven-GVE integration notes" give (section Bump array), one bump every 40 um
for each rail, 124 bumps in all. That is about 11 bumps per rail over a slice,
each carrying about 8.5 mA. Each bump feeds the mesh as points on the straps
under its pad, never over all straps. At the plan's slice outline and fed at
one point per bump, the SRAMs of a slice alone used about 2.1% of the supply,
most of the top's share, before any logic power.

Port budgets
============

The top's port budgets are the specification's limits of section Targets. The
ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF (``pcN_`` and
``axi_``) or 10 fF (``vu_``).

The slice's budgets are derived from the top's. Its south pins meet the top's
channel pins across the top's port band, about 5.2 um high, through one
``BUFx4_ASAP7_75t_R`` of the top's that stands in the band straight above its
pin. Its north pins meet the top's registers across the bus channel. The top's
part of such a path is its register's clock-to-output and the wire with
repeaters, up to about 300 um, for an input, or the wire and its register's
setup for an output. These figures are estimates from the SS Liberty views and
the platform's M6 resistance and capacitance (11.9 ohm and 0.18 fF per um), for
two ``BUFx6f`` repeaters over 300 um:

===============================================  ========
item                                             ps
===============================================  ========
top register clock to output (``SDFHx1``)        67
300 um of M6 with two ``BUFx6f`` repeaters       164
top register setup                               55
===============================================  ========

With the 5% derate the top's part is about 245 ps for an input and 230 ps
for an output. The budget gives it 300 ps, which leaves room for via stacks,
detours and a wire longer than the estimate.

The band's share of a channel path is the port's wire, the band buffer and the
wire on to the slice pin. On the routed top of ``top-route-15`` the band's
``BUFx4_ASAP7_75t_R`` took 41.8 ps at SS between ``pc7_cmd_ready`` and slice 3.
The slice's channel budget adds 45 ps for the band to the top's 377 ps, 422
ps, for its outputs. Its inputs take 440 ps: the command-ready inputs run
into the schedulers' clock gates, which are clocked about 180 ps ahead of the
slice's registers, and the top's route repair keeps 15 ps of setup margin on
them, on the slice's timing view. With 402 ps they met with 37.8 ps in the
slice alone on ``slice-route-07`` and lacked 33.6 to 48.4 ps at the top, which
then clocked the slices that much later and lost it on their north outputs.

Hold at the channel inputs needs a margin of its own. At the top the port's
reference register and the slice's capturing register are both clocked
through the top's trunk (about 410 ps at SS and 240 ps at FF), and the hold
check takes the reference register early and the capturing register late,
so the 5% derate opens about a tenth of the trunk between them. The slice
alone sees none of this. On the layout of ``signoff-11``, flat timing read the
same paths 59.9 ps worse than the slice alone at SS (``pc4_cmd_ready`` into
``u_sched0/skid_full``, +43.3 ps alone, -16.6 ps flat) and 35.8 ps worse at FF
(``pc7_rdata[24]`` into ``u_accum1/data_q[24]``, +23.6 ps alone, -12.2 ps
flat). The band buffer's own minimum delay, about 12 ps at SS and 8 ps at
FF, leaves about 47 ps to cover at SS and 28 ps at FF. The slice's constraints
give one minimum delay to both corners, so the channel inputs take -30 ps,
which the FF corner needs. At SS the same paths are about 1.8 times slower,
so they meet the 47 ps with that constraint, and flat timing confirms it. A
minimum delay of -50 ps, the SS figure, was tried first: the slice's hold
repair then sized its buffers for FF, and the channel inputs missed setup by
up to 121.6 ps at SS at global route. The north inputs keep 0 ps, since the
top's registers and wires ahead of them give more than that margin.

==================================================  =========  =========  =====================
slice ports                                         input      output     left to the slice
==================================================  =========  =========  =====================
``pc0_``, ``pc1_`` (south)                          440 ps     422 ps     475/493 ps
``tile_``, ``cfg_``, ``seg_``, ``res_`` (north)     300 ps     300 ps     615 ps
==================================================  =========  =========  =====================

What is left to the slice is the period less the uncertainty and the outside
delay. Apart from the channel inputs' hold margin, the minimum delays are 0
ps at both levels, so each level repairs hold at its own ports.

Scan
====

Every flop is a scan flop, except the first stages of the reset synchronizers,
which the stitching script leaves out by name. Chains never end on a
synchronizer's first stage, and the ``axi_clk`` flops have a chain of their own,
so no chain mixes the two clocks.

Chains are stitched twice. After detailed placement the stitching stage splits
the flops between the chains by location (west and east halves in the slice,
eight strips from west to east at the top) and links each chain in a serpentine
that starts and ends near its ports. Once the clock tree is built, the clock
stage keeps each chain's flops and ends but orders them by clock leaf, so that
neighbours in a chain share a leaf buffer and need no hold buffer between them.
Stitched by location alone, the slice's chains took 7,643 hold buffers. The
order file that the clock stage writes (``build/BLOCK/scan/chains.txt``) lists
each chain's flops in shift order and, at the top, the slice chain that it
passes through. The ECO inserts its new flops into this order. Each scan flop's
output is ``QN``, so a chain inverts once for each flop in it.

Each slice has two chains on ``scan_in[1:0]`` and ``scan_out[1:0]``. The top
joins them with its own flops into nine chains:

===========  ===========  =======================================================
top chain    clock        contents
===========  ===========  =======================================================
``2c+k``     ``clk``      top flops and chain ``k`` of slice ``c`` (c 0 to 3,
                          k 0 and 1)
8            ``axi_clk``  the ``axi_clk`` flops
===========  ===========  =======================================================

Clock trees
===========

Each level's tree is built by OpenROAD's tree builder with ``BUFx4``,
``BUFx8`` and ``BUFx12f`` buffers, clock wires estimated on M5. The builder takes
each clock gate's subtree as an insertion delay and delays the ungated
registers to match it. Three changes are made around it:

- A register behind a clock gate that Yosys gave a second gate of its own
  (``wdata`` in ``slice_sched``) would sit behind two gates with an unbuffered
  net between them, about 200 ps later than the other registers. The flow folds
  the outer gate's enable into the inner gate, which then takes the clock
  directly. Both enables are sampled while the clock is low, so the gated clock
  is the same.
- The SRAMs' clock pins are taken off the tree before it is built, because the
  builder would give them a macro tree of their own, and each SRAM is then
  driven by a buffer of its own from one level above the nearest leaf buffer
  of the register tree. An SRAM's read data starts the slice's longest paths,
  so its clock comes a little before its registers'.
- At the top the slices' clock pins are taken off the tree too. Each slice is
  driven from the ``clk`` port by a trunk of ``BUFx12f`` buffers, at most
  80 um apart, down the west leg and along the bus channel. The trunks are
  padded at their start until the four pins' arrivals agree within a buffer's
  delay. The slice's own tree adds its latency, which the top reads from the
  slice's timing view. The top's ``clk`` and ``axi_clk`` trees are then delayed
  at their roots until the top's registers meet the slices' registers, so that
  the ports between the levels keep their budgets.
- A channel input runs from its die pin through one band buffer to the slice
  pin, so no repair at the top changes its delay. Its setup check takes the
  reference register's late clock and the slice register's early one, and so
  carries the derate over both the top's trees and the slice's trunk, which
  the slice's own budget does not see. Where a slice's channel inputs, on the
  extracted routed top, lack 15 ps of setup slack at SS, the top's route
  repair aims that slice's registers that much later than the top's mean
  arrival, to the nearest pad buffer; the slice's outputs into the top lose
  as much, and the same repair takes them.

The project's own clock report gives insertion delay and skew for each level,
and the skew between the top's registers and the slices' registers, which
sign-off does not measure, since it counts one level's registers.

Clock gating
============

Clock gates are reached only through ``gve_clock_gate``, an ``ICGx1`` whose test
enable is tied to ``scan_en``, so shift clocks the gated registers. They gate
wide registers that load under an enable and hold their value for many cycles.
In ``func`` the gate's enable is checked against the clock like any other
path.

Threshold voltages
==================

Synthesis maps to RVT cells, and flops and clock buffers stay RVT, with one
exception: the delay chains ahead of the top's clock trees, which hold the top's
registers at the slices' clock latency, are SLVT. A lightly loaded RVT buffer's
delay at FF is 0.53 of its delay at SS, an SLVT buffer's 0.66, while the slices'
trunks and trees, with more wire, keep about 0.57 and more. With RVT chains of
about 420 ps at SS, the slices' registers stood 41 to 67 ps later against the
top's at FF than at SS on the routed top, a spread that no padding can divide
between the corners; with SLVT chains it was 2 to 13 ps at global route. LVT and
SLVT cells are otherwise for timing repair only, and SLVT cells stay at or under
25% of the cells of each level.

Revision B
==========

Revision A needs tiles padded to multiples of eight rows. Revision B, the ECO,
lets a tile end on any row. Each PC then uses the row count's low three bits to
drive the accumulator write masks on the tile's last beat, and the drain clears
the unused lane-valid bits at the inputs of the lane-valid registers. Each
descriptor slot is held until its tile's last group has been sent, so the
bits stay with their tile whatever the descriptor port is offered. This is
about 100 gates and five flops per slice, and a buffer for the new loads on
each net that revision A timed (192 cells in all on ``eco-04``).

The ECO has these limits:

- At most 250 cells are added or moved in the slice.
- Macros, pins, the clock tree and the top are frozen.
- New flops join existing clock leaves and scan chains.

Revision A is built so that the ECO stays within them:

- The row count's low three bits are stored with each accepted descriptor. The
  slice holds two descriptors, so bits latched once per PC would belong to the
  next tile while the current tile's last group is still in flight.
- Each lane-valid output has a register of its own, which the ECO gives a new
  input, so the outputs keep their register-driven arcs into the top.
- A last-group-of-tile mark is carried through the tags to the accumulators and
  the drain, so the masking logic knows which beat to mask with no new state.
- Write masks are driven by logic, one net per lane.
- Clock leaves near the accumulators and the drain keep spare fanout.
- The stitching script can insert flops into a chain.

The ECO is an RTL patch plus a script on the routed revision-A database, with
its own sign-off configuration that keeps the same limits and adds the frozen
items and its own targets.
