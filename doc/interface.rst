Haven-GVE interface
===================

This document gives every port of the two levels, ``gve_top`` and ``gve_slice``,
the AXI4-Lite registers, the command encoding on the channel ports and the
layout of weights in the banks. You can verify the engine from it alone.
Times are in cycles of ``clk`` (943 ps) unless another clock is named.

Data model
----------

A tile is R rows by C columns of signed INT8 weights ``W`` held in the banks,
and a signed INT8 vector ``x`` of C elements streamed on the vector port. The
engine computes ``y[r] = sum over c of W[r][c] * x[c]`` in 32-bit two's
complement arithmetic (wrapping). Results leave as groups: result entry ``g``
holds ``y[8g]`` to ``y[8g+7]`` in lanes 0 to 7, with a lane-valid bit per lane.
A tile has ``G = ceil(R/8)`` groups and so ``G`` result entries.

=====  ==========================  ==========================  ======================
mode   R                           C                           groups per channel
=====  ==========================  ==========================  ======================
K      1 to 512                    256 to 4,096, multiple      all G, every channel
                                   of 256
V      1 to 1,024                  64 to 1,024, multiple of    groups g with
                                   64                          g mod 4 = channel
=====  ==========================  ==========================  ======================

In K mode channel ``c`` holds columns ``c*C/4`` to ``(c+1)*C/4 - 1`` of every
row. In V mode every channel holds all C columns of its own groups. In both
modes PC 0 of a channel holds the lower half of the channel's columns and PC 1
the upper half, so each PC holds ``n = C/8`` (K) or ``n = C/2`` (V) columns,
at most 512. These are cut into ``N = n/32`` chunks of 32 columns (1 to 16).

Revision A requires the host to pad a tile to a multiple of eight rows. The
engine accepts any R, computes all eight lanes of every group, and sets every
lane-valid bit; lanes that lie beyond R carry the sums of whatever weights the
banks hold in the pad rows. Revision B clears the lane-valid bits of the lanes
``R mod 8`` to 7 of the last entry when ``R mod 8`` is not zero. A lane whose
lane-valid bit is 0 carries no defined value.

Top-level ports (``gve_top``)
-----------------------------

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  ====================================================
port              dir  width  function
================  ===  =====  ====================================================
``clk``           in   1      core clock, 943 ps
``axi_clk``       in   1      AXI4-Lite clock, ``clk`` divided by two outside the
                              engine; each rising edge coincides with a rising
                              edge of ``clk``
``rst_n``         in   1      core reset, active low, may change at any time
``rst_axi_n``     in   1      AXI reset, active low, may change at any time
``scan_en``       in   1      scan shift enable; also opens every clock gate
``test_mode``     in   1      1 in scan test; the reset synchronizers are then
                              bypassed by the reset ports
``scan_in``       in   9      chains 0 to 7 on ``clk`` (chain ``2c+k`` passes
                              through chain ``k`` of slice ``c``), chain 8 on
                              ``axi_clk``
``scan_out``      out  9      chain outputs
================  ===  =====  ====================================================

Channel ports, per PC ``N`` = 0 to 7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

PC ``N`` belongs to channel ``N/2`` (slice ``N/2``), as its PC ``N mod 2``.

=====================  ===  =====  =============================================
port                   dir  width  function
=====================  ===  =====  =============================================
``pcN_cmd_valid``      out  1      a command beat is offered
``pcN_cmd_ready``      in   1      the channel controller takes the beat
``pcN_cmd``            out  28     one row and one column command (encoding
                                   below)
``pcN_wdata``          out  256    data of a register write, valid with the beat
``pcN_rdata_valid``    in   1      a read beat returns; it cannot be refused
``pcN_rdata``          in   256    eight INT32 partial sums, lane ``l`` in bits
                                   ``32l+31`` to ``32l``
=====================  ===  =====  =============================================

A beat is transferred in a cycle with ``cmd_valid`` and ``cmd_ready`` both
high. Once ``cmd_valid`` is high, it stays high and ``pcN_cmd`` and
``pcN_wdata`` stay unchanged until ``cmd_ready`` takes the beat, unless a core
reset drops it. Its issue cycle is that cycle, and every DRAM timing rule below counts
between issue cycles. Read data returns in issue order, a fixed number of
cycles after the read's issue cycle. The fixed read latency is set by the
channel controller and may be anything from 1 to 32 cycles.

Vector unit ports
~~~~~~~~~~~~~~~~~

=========================  ===  =====  ==========================================
port                       dir  width  function
=========================  ===  =====  ==========================================
``vu_vec_valid``           in   1      a vector beat is offered
``vu_vec_ready``           out  1      the engine takes it
``vu_vec_data``            in   128    16 INT8 elements, element ``16k+i`` of
                                       beat ``k`` in bits ``8i+7`` to ``8i``
``vu_res_valid``           out  1      a result entry is offered
``vu_res_ready``           in   1      the vector unit takes it
``vu_res_data``            out  256    eight INT32 results, lane ``l`` in bits
                                       ``32l+31`` to ``32l``
``vu_res_lane_valid``      out  8      lane-valid bits
=========================  ===  =====  ==========================================

A tile's vector is ``C/16`` beats, streamed in the order of the queued
descriptors. The vector port accepts beats only for a tile that the engine has
taken from the descriptor queue, and only while a vector buffer half is free
for it, so ``vu_vec_ready`` stays low while the queue is empty. A tile's
results leave as ``G`` beats in entry order, 0 first, and tiles leave in queue
order. Once ``vu_res_valid`` is high, it stays high and ``vu_res_data`` and
``vu_res_lane_valid`` stay unchanged until ``vu_res_ready`` takes the entry,
unless a core reset drops it.

AXI4-Lite ports
~~~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``axi_clk``. Its ports are ``axi_awvalid``,
``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``,
``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``,
``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``.
Addresses are byte addresses of 32-bit registers; bits 1 and 0 are ignored.
An access to an address that holds no register gets DECERR (``2'b11``), and a
read of it returns 0. Every other access gets OKAY. ``axi_wstrb`` selects the
bytes written. The slave takes at most one write and one read at a time. A
read whose address is taken in the cycle in which a write's address and data
are both taken returns the value from before that write. A read whose address
is taken later returns the new value.

Registers
~~~~~~~~~

==========  ===========  ======  ==================================================
address     name         access  fields
==========  ===========  ======  ==================================================
``0x000``   ID           RO      ``0x47564531``
``0x004``   STATUS       RO      [1:0] descriptors queued, [2] a tile is in the
                                 core domain, [3] results are waiting to drain
``0x010``   DESC_SHAPE   RW      [0] mode (0 K, 1 V), [26:16] rows R
``0x014``   DESC_COLS    RW      [12:0] columns C
``0x018``   DESC_BASE    RW      [13:0] first DRAM row of the tile's weights
``0x01C``   DESC_PUSH    WO      any write queues the descriptor
``0x020``   TIMING       RW      [5:0] tFAW, [11:8] tRRD, [18:16] tCCD_S,
                                 [23:20] tCCD_L, [28:24] tMAC
``0x024``   QUEUED       RO      [15:0] descriptors accepted into the queue
``0x028``   STARTED      RO      [15:0] tiles taken from the queue by the core
``0x02C``   DONE         RO      [15:0] tiles whose last result has left
``0x030``   ERROR        RW1C    [0] a push was refused, queue full;
                                 [1] a push was refused, descriptor out of range
==========  ===========  ======  ==================================================

Reset values are 0, except TIMING, which resets to its slowest legal setting,
``0x1FF70F3F`` (tFAW 63, tRRD 15, tCCD_S 7, tCCD_L 15, tMAC 31). DESC_PUSH
reads as 0. Bits outside the listed fields read as 0 and ignore writes.
STATUS, STARTED and DONE show an event at the ports at most 12 ``clk`` cycles
late.

A write to DESC_PUSH copies DESC_SHAPE, DESC_COLS, DESC_BASE and TIMING into
the two-entry descriptor queue. It is refused, and an ERROR bit set, when the
queue already holds two entries at that cycle (even if one leaves in the same
cycle), or when R, C or the mode break the table in the data model, or when a
timing field lies outside its range or tCCD_L is below tCCD_S. A push refused
for both reasons sets both ERROR bits. STARTED counts a pop in the cycle in
which its queue entry is freed, so a push written after a read of STARTED that
shows the pop is not refused as full. A later write to the descriptor or timing
registers changes only descriptors pushed after it, so it never changes a
queued or running tile. When a push and a pop meet in one cycle with one entry
queued, both take effect. The counters wrap at 16 bits.

Timing fields, all in core cycles between issue cycles:

========  ======  =====  ============================================  =====
field     range   reset  rule                                          bench
========  ======  =====  ============================================  =====
tFAW      4-63    63     at most four activates in any tFAW cycles     13
tRRD      1-15    15     between two activates of one PC               3
tCCD_S    1-7     7      between two reads to different bank groups    1
tCCD_L    1-15    15     between two reads to one bank group, at       2
                         least tCCD_S
tMAC      1-31    31     from a MAC to a read of its bank, and to a    6
                         register write of its bank
========  ======  =====  ============================================  =====

The bench column gives the HBM3-derived values of the workload run. Between
commands of two tiles, each rule holds at least with the smaller of the two
tiles' values.

Command beat and bank model
---------------------------

Each PC has 16 banks in four bank groups; bank ``b`` is in bank group ``b/4``.
Each bank has an input buffer of 32 INT8 and four result slots of eight INT32.
A bank row holds four blocks, one for each slot, of eight lanes by 32 INT8.

``pcN_cmd`` fields:

=========  ============  ===================================================
bits       field         values
=========  ============  ===================================================
[1:0]      row_op        0 none, 1 ACT, 2 PRE, 3 MAC
[5:2]      row_bank      bank of the row command
[19:6]     row_addr      row of an ACT
[21:20]    col_op        0 none, 1 RD, 2 WR, 3 reserved
[25:22]    col_bank      bank of RD or WR
[27:26]    col_slot      result slot of RD
=========  ============  ===================================================

- ACT opens a row in a closed bank. PRE closes the bank's row; PRE to a closed
  bank does nothing.
- MAC needs an open row. For each slot ``s`` and lane ``l`` it writes
  ``sum over i of block[s][l][i] * buffer[i]`` (i from 0 to 31) into slot ``s``
  of the bank, replacing what the slot held.
- RD returns the slot's eight sums as one read beat.
- WR loads ``pcN_wdata`` into the bank's input buffer (element ``i`` in bits
  ``8i+7`` to ``8i``).
- In one beat the column command sees the banks as they were before the row
  command of that beat.

The channel controller enforces nothing. A beat that breaks a rule below is a
protocol error of the engine:

- ACT to a bank with an open row, MAC to a closed bank, RD of a slot that no
  MAC has written.
- Two ACTs closer than tRRD, or a fifth ACT within tFAW cycles of the first of
  four.
- RD of a bank sooner than tMAC after its last MAC; WR of a bank sooner than
  tMAC after that bank's last MAC; any beat with the reserved column code.
- Two RDs closer than tCCD_L in one bank group or tCCD_S in different groups.

Weight layout
~~~~~~~~~~~~~

The descriptor's DESC_BASE gives the first row ``B``. For slice ``c`` and its
PC ``p``, with chunk ``j`` and element ``i`` of the chunk:

====  =================================  ====  ===========  ===========
mode  tile column of element ``i``       bank  row          slot
====  =================================  ====  ===========  ===========
K     ``c*C/4 + p*C/8 + 32j + i``        j     ``B + g/4``  ``g mod 4``
V     ``p*C/2 + 32j + i``                j     ``B + h/4``  ``h mod 4``
====  =================================  ====  ===========  ===========

In K mode ``g`` is the group, and lane ``l`` of the block is tile row
``8g + l``. In V mode slice ``c`` holds groups ``g = 4h + c`` for
``h = 0, 1, ...``, and lane ``l`` is tile row ``8g + l``. In both modes bank
``j`` holds chunk ``j``, its input buffer is loaded once a tile by WR, and the
engine adds one read beat from every bank that holds a chunk to form a
PC's sum of the group. Row addresses wrap at 16,384, so a tile's rows may run
past row 16,383 into row 0.

Slice ports (``gve_slice``)
---------------------------

The slice has its own ``clk``, ``rst_n`` (the top's synchronized core reset),
``scan_en``, ``test_mode``, ``scan_in[1:0]`` and ``scan_out[1:0]``, and the
channel ports ``pc0_`` and ``pc1_`` of the table above. Its other ports face
the top:

=========================  ===  =====  =========================================
port                       dir  width  function
=========================  ===  =====  =========================================
``tile_valid``             in   1      a descriptor is offered
``tile_ready``             out  1      the slice takes it
``tile_mode``              in   1      0 K, 1 V
``tile_rows``              in   11     the slice's own row count, low three bits
                                       included (K: R; V: the rows of its groups)
``tile_groups``            in   7      the slice's group count, 1 to 64
``tile_chunks``            in   5      chunks per PC, N, 1 to 16
``tile_row_base``          in   14     first DRAM row B
``cfg_tfaw``               in   6      taken with the descriptor
``cfg_trrd``               in   4      taken with the descriptor
``cfg_tccds``              in   3      taken with the descriptor
``cfg_tccdl``              in   4      taken with the descriptor
``cfg_tmac``               in   5      taken with the descriptor
``seg_valid``              in   1      a segment beat for this slice
``seg_ready``              out  1      the slice takes it
``seg_data``               in   128    16 INT8 of the slice's columns
``res_valid``              out  1      a group result
``res_data``               out  256    eight INT32 sums of both PCs
``res_lane_valid``         out  8      lane-valid bits
``res_group``              out  6      the slice's group index (V: ``h``)
``res_credit``             in   1      one cycle high returns one result credit
=========================  ===  =====  =========================================

A slice sends each tile's groups in order, ``res_group`` 0 first, and tiles in
the order of their descriptors.

The slice holds at most two descriptors, the running tile and the next. It
holds a descriptor from the cycle in which ``tile_ready`` takes it until both
of its PCs have issued the tile's last command. A tile's segment is ``4N`` beats of the slice's columns in order: PC 0's
chunks 0 to N-1, then PC 1's, two beats a chunk, low elements first. The top
sends a slice its segment only after the slice has taken that tile's
descriptor, and slices with no rows in a V tile get neither. The slice sends
a result only while it holds a credit; it holds four after reset, one for each
entry of the tree's alignment FIFO.

Ordering rules
--------------

Where two requests meet on one resource, the outcome is:

============================================  ===================================
requests                                      outcome
============================================  ===================================
same-address beats in the accumulator          each beat adds to the sum of all
                                               earlier beats; back to back is
                                               forwarded, never stalled
register write and MAC on one bank            the write issues only after every
                                              older MAC of that bank has issued
                                              and tMAC has passed; the MAC only
                                              after every older write and read of
                                              the bank issued in an earlier beat
staging load and broadcast read               the load wins; the broadcast read
                                              takes the next free cycle
result write and drain                        a tile's half drains only after all
                                              its entries are written, so they
                                              never meet on one entry; the
                                              tree's write wins the cycle
descriptor push and pop                       see DESC_PUSH
AXI write and read of one register            the read returns the old value
descriptor or timing write while a tile runs  no effect on queued or running tiles
============================================  ===================================

Each PC's scheduler also keeps these rules:

- column commands (reads and register writes) issue in the order in which
  the tile's command stream lists them, so a group's reads reach the
  accumulator first to last, and a group's last read never passes an older
  group's last read, even across tiles; only row commands are reordered;
- the last reads of two groups are issued at least four cycles apart, and the
  last read of group g+1 only after the other PC has issued the last read of
  group g;
- the last read of a group is issued only once an entry of that PC's
  completion FIFO (four entries) and a result credit for the group are
  reserved;
- a group's first read waits until the accumulator entry's previous group has
  completed;
- at most 32 reads are in flight.

Resets
------

Each reset port may be asserted at any time. Both of its edges pass through a
two-stage synchronizer in its own domain and one more register, so the logic
behind it enters reset three to four cycles of its clock after the port falls
and leaves it three to four cycles after the port rises. Hold a reset low for
at least four cycles of its clock (``clk`` for ``rst_n``, ``axi_clk`` for
``rst_axi_n``).

``rst_n`` resets the core domain: the top's core logic and all four slices.
A tile that the core had taken from the queue is lost, and its results do not
leave. A result entry taken on the vector port before the core logic enters
reset has left, and DONE counts its tile if it was the tile's last.
Descriptors still queued stay, and run after the reset, so you stream their
vectors from the oldest on. After ``rst_n`` is released, a slice issues
no command and drops every read beat for 64 cycles, so that reads and DRAM
timing windows from before the reset have passed, and then precharges all 16
banks of each PC before it starts a tile.

``rst_axi_n`` resets the AXI domain: the register file, the descriptor queue
and the counters. Tiles already in the core domain finish with their own
timing values, and their results still leave on the vector port. DONE then
counts every tile whose last result leaves once the AXI domain is out of
reset, those already in the core included.

No port accepts a transfer while the logic behind it is in reset:
``vu_vec_ready``, ``vu_res_valid``, ``pcN_cmd_valid``, ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low from
the first cycle in which that logic is in reset.

Revision B
----------

Revision B lets a tile end on any row, so you no longer pad R to a multiple of
eight, and the pad rows of the tile's last group may hold anything in the
banks. The engine still reads and adds all eight lanes of that group, and it
marks the lanes beyond R invalid. The ranges of R and C, the descriptor
registers, the command encoding and the weight layout are the same in both
revisions, and every other rule of this document holds for both.

Lane-valid bits
~~~~~~~~~~~~~~~

Let ``m = R mod 8``. When ``m`` is not 0, the tile's last result entry
(entry ``G - 1``) has lanes 0 to ``m - 1`` valid and lanes ``m`` to 7 invalid.
Every other entry of the tile, and the last entry of a tile whose R is a
multiple of eight, has all eight lanes valid. A lane whose bit is 0 carries no
defined value, so you must not check it.

========  ===============================================
``m``     ``vu_res_lane_valid`` of entry ``G - 1``
========  ===============================================
0         ``8'b1111_1111``
1         ``8'b0000_0001``
2         ``8'b0000_0011``
3         ``8'b0000_0111``
4         ``8'b0000_1111``
5         ``8'b0001_1111``
6         ``8'b0011_1111``
7         ``8'b0111_1111``
========  ===============================================

The bits leave with the entry, in the cycle in which ``vu_res_valid`` is high,
and the result latency and read rate are those of revision A.

Ports and registers
~~~~~~~~~~~~~~~~~~~

No port or register is added or removed. These change their meaning:

=============================  =================================  ==============================================
port or register               revision A                         revision B
=============================  =================================  ==============================================
DESC_SHAPE [26:16], rows R     a multiple of eight, padded by     any R in the range of the data model
                               you
``vu_res_lane_valid``          ``8'hFF`` on every entry           as in the table above
``tile_rows`` [2:0] (slice)    stored with the descriptor only    select the valid lanes of the slice's last
                                                                  group
``res_lane_valid`` (slice)     ``8'hFF`` with every result        lanes ``tile_rows[2:0]`` to 7 cleared with the
                                                                  slice's last group, when ``tile_rows[2:0]`` is
                                                                  not 0
=============================  =================================  ==============================================

The slice's last group is the one that it sends with ``res_group`` equal to
``tile_groups - 1``. In K tiles every slice receives R and clears the same
lanes, and the tree, which ANDs the four slices' bits, gives the table above.
In V tiles only the slice that holds group ``G - 1`` receives a row count with
nonzero low bits, so it alone clears lanes, and the result buffer keeps the
bits of entry ``G - 1`` by address. Inside the slice, the last beat of the last
group writes only the valid lanes into the accumulator, which is not seen at
any port ("Haven-GVE specification", section Revision B).

Ordering rules
~~~~~~~~~~~~~~

Each tile's lane-valid bits come from its own row count, also where tiles
overlap in a slice:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests
     - outcome
   * - a tile's last group is still in flight when the slice takes the next
       tile's descriptor
     - the last group takes the low bits of its own tile, and the next tile
       those of its own
   * - a core reset while a tile runs
     - the tiles that run after the reset take the low bits of their own row
       counts, whatever the lost tile held

In revision B the slice holds a descriptor until both of its PCs have issued
the tile's last command and its last group has been sent on ``res_``, so that
the low row bits stay with their tile whenever the next descriptor is
offered.
