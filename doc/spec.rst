Mokolo-SCL specification
========================

Mokolo-SCL is the downscaling output formatter at the end of the video decoder's pipeline. It takes decoded
64x64 superblocks in raster order from the loop filter on a 128-bit AXI4-Stream, scales each plane of a 4:2:0
picture down by 2:1 to 8:1 in each direction with an 8-tap horizontal and a 4-tap vertical polyphase filter,
and writes the result as a raster through a 128-bit AXI4 write master. Setup and coefficients arrive on a
daisy-chained register ring. The block is one level, ``mokolo_scl``, implemented in ASAP7 at 1.36 GHz, with a
1.41 GHz revision made by timing ECO on the routed base.

The ports and registers are listed in the interface description (Mokolo-SCL interface). This document gives
the behaviour behind them, the pipeline, the floorplan, clocking, reset and power.

Picture format
--------------

A picture is 4:2:0 with 10-bit samples. Its luma plane is ``SRC_W`` columns by ``SRC_H`` rows, and each chroma
plane (Cb, Cr) is ``SRC_W/2`` by ``SRC_H/2``. The picture is sent as superblocks of 64x64 luma samples with
their two 32x32 chroma blocks. Superblocks cover the picture in raster order, ``ceil(SRC_W/64)`` across and
``ceil(SRC_H/64)`` down. Superblock column ``n`` holds luma columns ``64n`` to ``64n+63`` and chroma columns
``32n`` to ``32n+31``.

A superblock is 768 beats: 64 luma rows of eight beats, then 32 Cb rows of four beats, then 32 Cr rows of four
beats. Each beat carries eight samples in 16-bit containers, the leftmost column in ``tdata[9:0]`` and column
``i`` of the beat in ``tdata[16i+9:16i]``. Bits ``[16i+15:16i+10]`` are ignored. Superblocks are always
whole. Samples beyond the picture's width or height are padding and do not affect the result.
``s_axis_tuser`` marks the first beat of a picture. ``s_axis_tlast`` marks the last beat of each superblock and
is not checked, because the tile input stage counts beats.

The scaled picture has ``DST_W`` by ``DST_H`` luma samples and ``DST_W/2`` by ``DST_H/2`` in each chroma
plane. Each output sample is a 16-bit little-endian container holding the value in bits ``[9:0]`` with
bits ``[15:10]`` zero. Output sample ``(j, k)`` of a plane, row ``j`` and column ``k``, lies at byte address
``BASE + j * STRIDE + 2 * k`` with that plane's base and stride.

Setup rules
~~~~~~~~~~~

The block does not check the setup. A picture whose setup breaks one of these rules gives undefined output
samples, but still ends, and its writes stay inside the rows ``0`` to ``DST_H-1`` of its planes.

================================ ===============================================================
rule                             reason
================================ ===============================================================
SRC_W, SRC_H even, 2 to 8192     4:2:0 chroma is exactly half size
DST_W, DST_H even, at least 2    the same for the output
H_STEP, V_STEP in 2.0 to 8.0     every input row then reaches at most two output rows
last output inside the picture   see below
BASE and STRIDE multiples of 16  a write beat covers 16 aligned bytes
================================ ===============================================================

The last output must lie inside the picture in each plane and each direction:
``floor((INIT + (D-1) * STEP) / 65536) <= S - 1``, where ``D`` is the plane's output count, ``S`` its
input size and ``INIT`` its initial position in that direction.

Number formats
--------------

Positions and steps are unsigned fixed point with 16 fraction bits. ``H_STEP`` and ``V_STEP`` are the
distance in input samples between neighbouring outputs, the same for luma and chroma. The initial positions
``H_INIT_Y``, ``H_INIT_C``, ``V_INIT_Y`` and ``V_INIT_C`` give the position of output 0 in each plane, below
16.0. Positions are accumulated exactly, without rounding.

Horizontal filter
~~~~~~~~~~~~~~~~~

For output column ``k`` of a plane of width ``W``, the position is ``P = INIT + k * H_STEP``, the centre column
``x = P >> 16`` and the phase ``p = (P >> 11) & 31``. The eight taps ``t = 0..7`` read columns ``x - 3 + t``
of one input row, each clamped to ``0..W-1``. So the weights of taps beyond an edge fold onto the edge column.
Horizontal coefficients are signed 10-bit with unity 256. The result for input row ``r`` is

``H(r, k) = sat( (sum over t of C[p][t] * s(r, clamp(x - 3 + t)) + 128) >>> 8 )``

where ``>>>`` is an arithmetic shift (rounding toward minus infinity after the added half) and ``sat`` limits
to ``-2047..2047``. The lower limit is -2047, not -2048, so that the largest partial sum fits 21 bits.

Vertical filter
~~~~~~~~~~~~~~~

For output row ``j`` of a plane of height ``H``, the position is ``Q = INIT + j * V_STEP``, the centre row
``y = Q >> 16`` and the phase ``q = (Q >> 11) & 31``. The four taps ``t = 0..3`` read rows ``y - 1 + t``, each
clamped to ``0..H-1``. Vertical coefficients are signed 8-bit with unity 64. The set of distinct clamped rows is
the row's tap set, of one to four rows. The folded weight of tap row ``r`` is the sum of ``V[q][t]`` over the
taps ``t`` that clamp to ``r``, a signed 10-bit value. The output sample is

``O(j, k) = clip( (sum over r in the tap set of w(j, r) * H(r, k) + 32) >>> 6 )``

with ``clip`` to ``0..1023``. A product is at most 2047 x 512 in magnitude and the sum of a row's products
at most 2047 x 4 x 128 = 1,048,064, so a partial sum is a signed 21-bit value that never overflows, even with
the rounding constant added.

Each plane has its own coefficient tables: luma horizontal, chroma horizontal, luma vertical and chroma
vertical, 32 phases each, 768 coefficients in all. Both chroma planes use the chroma tables.

Pipeline
--------

=========================== ===========================================================================
unit                        function
=========================== ===========================================================================
``scl_ring_node``           ring frames, in ``ring_clk``
``scl_cdc_fifo``            command FIFO into the core domain, response FIFO back, Gray pointers
``scl_regs``                pending and working setup, coefficient tables, status, memory test access
``scl_tile_in``             input beats, row buffers, context SRAMs, edge replication, lane windows
``scl_hfilt``               ``LANES`` eight-tap lanes, three stages
``scl_vweight``             row phase accumulators, folded weights, up to two products per lane
``scl_psum``                slot state, four update ports, arbiter, spine crossbar, 44 banks, forwarding
``scl_out``                 rounding, clipping, packing, bursts, AXI4 write master, response count
=========================== ===========================================================================

Tile input stage
~~~~~~~~~~~~~~~~

The stage accepts one beat a cycle into a pair of row buffers. While the beats of one input row fill one
buffer, the lanes read the other. A luma row buffer holds the row's 64 new columns and, in front of them, the
last seven columns of the same row of the superblock to its left, read from the context SRAMs. The last seven
columns of each row are written back to the context SRAMs for the superblock to the right. In superblock
column 0 the missing left columns are replicated from column 0, and columns at or beyond the plane's width are
replicated from its last column.

The four context SRAMs (``scl_sram_2p_64x64``) hold two 64-bit words for each of the 64 luma rows (two SRAMs)
and each of the 32 Cb and 32 Cr rows (two SRAMs). Their word layout is internal.

The outputs of superblock column ``n`` in a plane whose superblock is ``B`` columns wide (64 luma, 32 chroma)
are those whose window ends in it, ``floor((x + 4) / B) = n``. The last superblock column of a row also takes
every output whose window ends beyond it. These outputs form the row's segment ``n``. Each input row of a
superblock is filtered for its segment's outputs, ``LANES`` outputs a cycle in increasing ``k``, and one
cycle never mixes input rows. At 2:1 with ``LANES`` = 2 a luma row takes 16 cycles against its eight beats and
a chroma row eight against four, so the lanes set the rate and ``s_axis_tready`` falls for half the time. The
last superblock of a row has two more luma outputs and two more chroma outputs a row.

The horizontal accumulator restarts at each row of a segment from the segment's first output, and each plane
keeps its segment start for the next superblock column.

After a reset, and after the last superblock of a picture, the stage discards beats until one with
``s_axis_tuser``. It holds that beat, with ``s_axis_tready`` low, until the picture may start (Picture
control).

Horizontal filter and vertical stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane multiplies its window by the phase's eight coefficients and sums them over three pipeline stages,
then rounds and saturates. The vertical stage keeps a row phase accumulator for each plane. At the start of
each superblock it restores each plane's state from the start of the superblock row, so that every superblock
column sees the same rows. For each input row it finds the output rows whose tap set holds the row, at most
two (row slot ``j mod 2``), their folded weights, and whether the row is the first tap (initialise), a middle
tap (accumulate), the last tap (finish) or the only tap. Each lane then forms one product for each such row.

Partial-sum engine
~~~~~~~~~~~~~~~~~~

A slot is one output row segment of one plane: plane, row slot 0 or 1, and segment ``n``. Output row ``j`` is
always in row slot ``j mod 2``. Each slot's output row and tap count are kept in flops. A slot is free until
its first update (initialise), busy while its row's taps arrive, and free again after its last (finish).
An update that the slot does not expect (an initialise of a busy slot, an accumulate or finish of a free slot
or of a slot that holds another row, or a tap count out of order) sets ``SLOT_ERROR`` in the status register
and fails an assertion in simulation.

Sums are kept three to a 64-bit word, sum ``i`` in bits ``[21i+20:21i]`` of word ``m = floor(k / 3)``, and
bit 63 is unused. Luma uses banks 0 to 21, Cb banks 22 to 32 and Cr banks 33 to 43. Within a plane of ``N``
banks, word ``m`` of row slot ``s`` is in bank ``(m + s * N / 2) mod N`` for luma and ``(m + 5s) mod 11`` for
chroma, at address ``64s + floor(m / N)``. At 8192 columns and 2:1 the highest address used is 62 in each
half.

In one cycle the lanes touch at most two consecutive words of each row slot. They pass through four update
ports, one for each row slot ``s`` and word parity ``m mod 2``, which never meet in one bank, so the arbiter
grants each bank to at most one port a cycle. A word always passes through the same port, so forwarding never
crosses ports.

===== ==========================================================================================
edge  stage
===== ==========================================================================================
e0    port request registered at the port
e1    read address and enable have crossed the spine to the bank's pins, and the bank samples them
e2    read data has crossed the spine into the port's read register, merged with older writes in flight
e3    each sum selects the read register or the port's write-back register, then adds
e4    write data, per-sum mask and address have crossed the spine, and the bank writes
===== ==========================================================================================

Read to write-back is three cycles, and up to three writes to a word are in flight. Forwarding is per 21-bit
sum, by the write mask, newest first. The bank returns the old word when a read and a write of the same word
fall on one edge, so each port keeps its last write one more cycle in a last-write register. At e2 the read
register takes the bank's data overlaid, where the word matches and the mask is set, first by the last-write
register (the write the bank performed on the edge that sampled this read, from the update issued three cycles
earlier) and then by the write-back register (issued two cycles earlier). At e3 each sum takes the write-back
register (issued one cycle earlier) where its word matches and its mask is set, and the read register
otherwise. Only this one-cycle case stays in the add cycle. The model of the update pipeline (Verification)
showed that the last-write register is needed. An initialise writes its sums with no read. An accumulate reads, adds and writes
back. A finish reads and adds, sends the sums to the output stage and writes nothing. An only-tap update
sends its products to the output stage directly.

Two output rows can finish on one input row at the bottom edge of a plane, where both tap sets clamp to the
last row. The issue stage then sends the entry to the output stage as two, in row order, and holds the
upstream units for the extra cycle. The vertical stage never starts an output row at or beyond the plane's
output height. An only-tap update cannot occur in a picture that keeps the setup rules, but it is handled, so
that a picture with a broken setup still ends.

All stalls happen ahead of e0. The engine's issue stage holds every upstream unit for a cycle when a memory
test access takes its slot, and when the output stage has no credit left for a finish. The stages after it
never stop.

Output stage
~~~~~~~~~~~~

The output stage rounds and clips finished sums, packs them into 16-byte beats and writes each row segment's
samples as INCR bursts of 16-byte beats (``awsize`` 4). A burst covers exactly the bytes of one row segment's
samples, with ``wstrb`` set for those bytes alone, and never crosses a 4 KiB boundary. Bursts are issued in
the order their segments finish. ``awid`` is the plane (0 luma, 1 Cb, 2 Cr), ``awcache`` is ``0011``,
``awprot`` is ``000`` and ``awburst`` is INCR. The address of a burst is offered no later than its first data
beat, and data beats follow the order of the addresses. A response with ``bresp`` other than OKAY, or with a
``bid`` above 2, sets ``WRITE_ERROR``. Every response is counted. At most 63 bursts of each plane await their
write responses, and the next address of that plane waits for a response.

When two output rows finish on one input row, the engine interleaves their entries. The output stage keeps at
most two row segments open, one per row parity. The second to open is held whole (at most 34 samples, six beats)
and written as its own bursts after the first segment closes, so bursts still leave in the order their
segments finish.

The output stage gives the partial-sum engine a credit for each cycle of finishes that its buffer can hold, so
a write channel that is held back stalls issue, not the pipeline.

Picture control
---------------

Setup registers are written into a pending copy. Writing 1 to ``CTRL.ARM`` arms it. From arming until the
picture starts, setup writes are refused with an error response and set ``SETUP_REFUSED``, so that an armed
setup reaches its picture unchanged. ``STATUS.ARMED`` shows the armed state.

A picture starts when all of these hold:

* the tile input stage holds a beat with ``s_axis_tuser``;
* the pending setup is armed;
* the previous picture has left the partial-sum engine and the output stage has issued every burst address;
* no context SRAM test access is in progress.

At the start the pending copy moves to the working copy, arming is cleared, and the ``tuser`` beat is accepted
as the picture's first beat. A picture is finished once all of its input has passed the pipeline and every one
of its bursts has had its write response.
``STATUS.RUNNING`` is set while any started picture is unfinished, ``STATUS.IDLE`` is its inverse, and
``STATUS.PICTURES`` counts finished pictures.

The coefficient tables are not shadowed. A coefficient write while ``RUNNING`` is refused with an error
response and sets ``COEF_REFUSED``. Coefficient reads are always answered.

Throughput
~~~~~~~~~~

At 2:1, a superblock with its chroma gives 3,072 horizontal outputs, so it takes ``3072 / LANES`` cycles: 768
at ``LANES`` = 4, one input beat a cycle, enough for 8K at 120 pictures a second, and 1,536 at ``LANES`` = 2,
enough for 8K at 60. ``LANES`` = 3 is in the accepted range but cannot keep the rate, because a cycle never
mixes input rows, so a superblock would take 1,088 cycles. The last superblock of a row takes 896 cycles at
``LANES`` = 4 and 1,664 at ``LANES`` = 2. The first superblock of a row has two luma outputs and two chroma
outputs a row fewer, so it takes 1,408 cycles at ``LANES`` = 2. These are lane cycles. At the stream port a
single superblock can differ from them by a few cycles, and only the mean ``sb_cycles`` is bound.

``LANES`` is 2. It was chosen at trial synthesis, as the setting whose size comes nearest the planned 82,000
placed instances. Both settings miss it:

================= ===================== ==========================================
``LANES``         synthesized cells     placed instances (cells, taps, repair)
================= ===================== ==========================================
4                 106,400               128,400, measured after placement
2                 90,700                about 112,000, estimated
================= ===================== ==========================================

The planned size is therefore corrected to about 112,000 placed instances. The horizontal filter and the lane
windows are what the lane count scales. The slot table (768 slots in flops), the coefficient tables (7,168
flops) and the bank crossbar do not scale with it.

The throughput figure ``sb_cycles`` is measured at the stream port in a sustained 2:1 picture with no
back-pressure on the write master. For each superblock that is not the last of its row, and is followed by
another superblock, it counts the cycles from the acceptance of its first beat to the acceptance of the next
superblock's first beat. ``sb_cycles`` is the mean of these counts, and must not exceed ``3072 / LANES``.

Register ring
-------------

Ring frames move one register stage per ``ring_clk`` cycle. The node registers every incoming frame and drives
``ring_out_*`` from that register. A frame is for this node when ``ring_in_addr[15:10]`` equals the node number,
5. The node has at most one command unfinished. It takes a frame for itself when the frame is a write or a
read request, the core domain is out of reset as the ring domain sees it, there is room in the command FIFO,
and no command that it took earlier is unfinished, or the unfinished one finishes in that cycle. Every other
frame passes unchanged, so a master that gets its own request back knows that it was not taken and sends it
again. Frames for other nodes, responses and error responses always pass unchanged.

A read or a refused write finishes when its response or error response leaves the node. An accepted write
finishes when the core domain has executed it, which the core reports through the response FIFO with a word
that takes no slot. A response, an error response or a returned read (Core reset alone) leaves in the first
slot in which no frame passes: an idle slot, or the slot of a frame for this node that is taken in the same
cycle. Only one output can wait, and the next request for this node makes room for it, so a master that fills
every slot with requests for this node still gets each answer within a few ``ring_clk`` cycles of the core's
reply. Only frames for other nodes delay it, while they pass.

=========== ======= ==========================================================================
kind        code    meaning
=========== ======= ==========================================================================
write       0       write ``data`` to the register at ``addr``; no response when it is accepted
read        1       read request for ``addr``
response    2       read data for the request at ``addr``
error       3       the request at ``addr`` was refused; ``data`` is 1 for a write and 2 for a read
=========== ======= ==========================================================================

A write holds the node for the round trip through both crossing FIFOs, about three ``ring_clk`` cycles, so
the writes of a master that sends them back to back mostly come back and are sent again.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low and asserted
asynchronously. Each is synchronized in its own domain, asserting at once and releasing on the second clock
edge, and is carried into the other domain through a two-flop synchronizer on both edges.

============================ ===========================================================================
reset                        minimum length
============================ ===========================================================================
``rst_n``                    8 ``ring_clk`` periods and 16 ``clk`` periods, both clocks running
``ring_rst_n``               8 ``ring_clk`` periods and 16 ``clk`` periods, both clocks running
============================ ===========================================================================

The lengths cover the other domain's synchronizer, its acknowledgement back, and the clearing of both sides of
each crossing FIFO. A shorter reset has undefined effects on the crossing FIFOs.

Core reset alone
~~~~~~~~~~~~~~~~

``s_axis_tready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` fall as ``rst_n`` falls, through
the reset synchronizer's asynchronous assertion, so no handshake completes on the edge after. ``rst_n`` is the
decode cluster's reset, so the stream source and the interconnect's write port are reset with the block. Open
bursts and outstanding responses are abandoned, and every register returns to its reset value. After the reset
the tile input stage discards beats until one with ``s_axis_tuser``.

While the ring domain sees the core in reset, and until the crossing FIFOs have been cleared, frames for this
node pass unchanged. A read that was taken before the reset and whose response has not left is put back on the
ring unchanged, as a read request, in the first slot in which no frame passes from the fourth ``ring_clk`` edge
after ``rst_n`` falls, so that every read ends in exactly one of a response, an error or its own request
returned. A write taken and not yet executed is lost. Frames that arrive six or more ``ring_clk`` rising edges
after ``rst_n`` rises are taken again under the rules of the Register ring section; earlier ones may pass
unchanged.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_out_valid`` falls as ``ring_rst_n`` falls, and frames that arrive during the reset are dropped, since
the ring master is reset with the ring. The core domain keeps running a picture undisturbed. It stops reading
the command FIFO and writing the response FIFO while the crossing FIFOs are cleared. A command taken before the
reset and not yet executed may be executed or lost. A command already being executed in the core completes,
and its response is dropped.

Crossing FIFO clearing
~~~~~~~~~~~~~~~~~~~~~~

A carried reset is never applied asynchronously in the other domain, because its assertion could clear some
pointer bits and not others inside a setup window, and make a FIFO look full or not empty. Each side of a
crossing FIFO holds, doing no push or pop, from the first edge of its clock at which its own reset or the other
domain's carried reset is asserted, and tells the other side so through a synchronizer. Its pushes and pops
follow that hold register, never a reset directly, because a synchronized reset asserts between edges and could
otherwise reach a pointer and the bits of the slot being written on different sides of an edge, so that the
other side would read a word that was never written whole. A side clears its pointers only while it holds and sees the
other side holding. It leaves the hold when both resets have released and it has cleared. Both sides therefore
clear before either moves again.

Clocks
------

============ ========= ===================== ================================================
clock        period    source                 domain
============ ========= ===================== ================================================
``clk``      735.3 ps  north edge, centre     everything but the ring node
``ring_clk`` 5 ns      north edge             ring node, and the ring side of both FIFOs
============ ========= ===================== ================================================

The clocks are asynchronous to each other and meet only in the two crossing FIFOs and the reset synchronizers.
Each crossing is bounded in the constraints by a maximum delay of one ``clk`` period without clock latency and
a hold false path. So is a reset pin's path through its synchronizer's clear into the other domain's carried
reset synchronizer.

``clk`` has one tree. The spread of register clock arrivals is reported at each corner but not bounded, since
sign-off's slack counts the skew of every register pair, with the derates, at every corner and in both modes. A
bound on the spread would guard nothing that slack does not. The tree is built to a skew of 40 ps, which is
only the builder's setting. The SRAM clock pins are placed on it to arrive ahead of the update port registers, by a lead
aimed at 70 ps (35 to 105 ps) at the slow corner and at least 30 ps at the fast corner. With at least 45 um of spine between
a port and any bank, that meets the macros' 50 ps input hold without delay cells, and the read path gains the
same time. Clock gates (``scl_clock_gate``, test enable on ``scan_en``) cover the coefficient tables, slot state,
update ports, lanes and pipeline stages. The tree balances the branches behind them with the free ones. On
release 1.4's routed base the gated registers' mean arrival is 2.8 ps ahead of the free branches' at SS and
0.6 ps behind at FF, and the gates' own mean arrivals spread over 24.4 ps, within the 32.7 ps of all registers,
at SS.

Each register file's read clock and write clock have a clock gate of their own inside the SRAM wrapper
(``u_rd_gate`` enabled by the read enable, ``u_wr_gate`` by the write enable, test enable on ``scan_en``), 96
gates in all, the kit's ``ICGx1`` in the RTL, sized to ``ICGx3`` by the clock tree stage. The macros' own enable pins keep the same enables. The macro model charges
its clock pin energy, 1.345 pJ, on both edges of ``rclk`` and of ``wclk``, 351 mW for the 48 macros at
1.36 GHz, while a bank is read or written in about one cycle in ten of the workload. With both pins on
``clk``, the register files took 408 of the block's 456 mW at the typical corner (the rest of the 408 mW is
the access energy of the data pins and the 1.1 and 0.6 mW estimates of the Power section), and the supply drop
reached 9.3% on VDD and 14.5% on VSS against 3%.

A macro ignores an edge whose enable is low, so the gates change no result. Each read register (the update
port's read register and the test read data register) takes the macro's data on the one edge after an enabled
read edge, and never later. The gates stand beside the macros' clock pins, one gate a pin. The lead figures
above are read at the macro pins, behind the gates, and the tree aims each gate's clock pin at the lead plus
the gate's delay (about 15 ps). The enable reaches the gate's latch instead of the macro's enable pin, so the
enable path loses the gate's delay and its setup against the period less the lead. The read enable starts at
the update port request register (e0) and crosses the spine, the write enable starts at the write-back
register (e3), and the context SRAM enables start in the tile input stage. In scan shift both gates are open,
as every other gate in the block, so that shift mode times each macro clock pin. The macros are then written
with whatever the chains hold, which no test reads back.

Scan
----

Every flop but the reset synchronizers' uses a synchronous reset and is a scan flop. ``scan_mode`` selects the
reset pins directly in place of the synchronizers. Sixteen chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, are
stitched by location after placement. Chain 15 holds the ring domain and chains 0 to 14 the core domain. Once
the clock tree is built, chains 0 to 14 are stitched again in the order of the tree, so that two neighbours in
a chain share their clock path down to a common leaf or gate. The on-chip variation of two branches that part
near the root then no longer stands between a flop and the next one's scan input, which had cost about 12,500
hold buffers on the shift paths. No chain ends on the first stage of a synchronizer. Shift runs at 100 MHz on both clock ports. In functional mode ``scan_mode`` and
``scan_en`` are held at 0.

Floorplan
---------

The outline is a rectangle about 1.3 times as wide as it is tall, fixed at RTL freeze from 62% utilization of
cells, taps and macros, and never grown. Data flows west to east. The tile input stage, its context SRAMs and
the horizontal filter lie in the west third, the vertical stage and the update ports in the centre, and the
output stage at the east edge.

The 44 banks (8.36 x 33.6 um) stand in two rows, luma along the north edge and chroma along the south edge,
in mirrored pairs whose pin edges face 5 um channels. A pair is 21.72 um wide and a row of eleven pairs
238.9 um. The write muxes and read taps sit in the channels. The banks block M1 to M4 alone, so M5 to M7 pass
over them. The four context SRAMs (8.36 x 28 um) stand along the west edge between the bank rows.

Utilization after placement is held to at most 72% of the core less the keep-out, which leaves the clock tree,
hold buffers and the routed repair about 4 points before the router's crowded places (the channels and the
corridors round the keep-out) stop closing. The routed figure has no bound of its own. The router's result
(markers, overflow) and sign-off's routing check judge that layout, and the 1.41 GHz revision needs under one
point more: 4% of the placed instances at the mean cell area of 0.19 um2, each grown by half, is about 0.9% of
the free core.

A 30 x 30 um keep-out, centred left to right with its centre one third of the die height from the south edge,
holds the decoder cluster's process and temperature monitor. It blocks placement and routing on M1 to M7 and
the lower power grid. The update ports sit just north of it, and paths to the southern banks near the centre
go round it. The strip between the keep-out and the southern bank row, as wide as the keep-out's rows, has no
rows, so that its tracks are left to the wires that reach the banks under the keep-out.

================================= ==================== =============================================
interface                         edge                 note
================================= ==================== =============================================
``clk``, ``rst_n``                north, centre        clock tree root
register ring and ``ring_clk``    north                beside the ring node
pixel stream                      west                 between the bank rows
write master                      east                 between the bank rows
scan                              south                clear of the keep-out
================================= ==================== =============================================

Power
-----

Rails on M1 and M2 and straps on M5 and M6 reach every row and macro. Every macro has at least two M5 straps of
each net across it, placed from the macros' positions. M8 and M9 form the top mesh and carry the block's supply
pins. Signal routing stops at M7.

The block is fed by bumps on its M9 straps, every 43.2 um across (every fourth strap of the net) and every 45 um
up, with the two rails staggered: VDD pads are centred at x = 8.96 + 43.2k um and y = 20, 65, 110 and 155 um, VSS
pads at x = 27.76 + 43.2k um and y = 42.5, 87.5, 132.5 and 177.5 um. Each pad spreads its current over 16 um of
its strap. The top mesh of M8 and M9 straps every 10.8 um puts a crossing of each net under every pad, so that
the current does not run along the thin M9 first. With the mesh every 21.6 um, the southern row's VSS current
climbed one 20 um piece of M9 to its bumps, which was most of the 14.5% drop of the first sign-off. The places
are a requirement on the chip's bump plan.

The static IR drop limit is 3% of the 0.7 V supply at the typical corner, 21 mV on each rail, with 1.1 mW for
each bank and 0.6 mW for each context SRAM added to the workload's power. The budget is split between the
levels whose drops add:

============================================== ========
part                                           budget
============================================== ========
top mesh on M8 and M9 with its via stacks      8 mV
lower grid, M1 to M7, and the macro hookup     13 mV
============================================== ========

Verification
------------

The slot protocol and the update pipeline of the partial-sum engine are model-checked in Murphi
(``make model``). The slot protocol model generates the updates of the vertical stage for every legal
setup at a reduced size and checks ownership, order and that every picture ends with all slots free. It also
shows that a vertical step below 2.0 puts two rows of one slot into one input row. The update pipeline model
runs one port and its bank edge by edge and checks every finish and test read against a reference. Each model
is run beside variants with a known fault, each of which must fail. Their sizes, results and what they leave
out are recorded with the models.

The reference model (``model/scl_model.py``) is bit-exact to the number formats, and the self-checking
testbench has its own reference, written separately from the RTL.

ECO revision
------------

The 1.41 GHz revision is made by timing ECO rounds on the routed base, with the RTL, netlist logic, outline,
pins, macros, power grid and clock tree frozen. Rounds resize cells, swap threshold voltage within the SLVT cap
of 32% of cells, and add or move buffers, touching at most 4% of the base's placed instances in all (fill
excluded; taps, clock tree and macros included). Its constraints keep the base's 22 ps setup uncertainty.

The rounds change no logic, so the base is built for the revision's period and signed off at its own. Three
settings of the flow follow from that.

Synthesis aims at 690 ps. Synthesis builds each sum as wide as its timing needs. Aimed at the base's 735.3 ps,
its estimate gave the vertical filter's walker (``next_position``, a 20-bit add of ``v_step``, then the select
between it and ``start`` into ``held``) 114 ps to spare, so the adder became a chain of 22 cells with its carry
through MAJ and FA cells from bit 0. Placed and routed, that path grew to 34 stages and missed 709.2 ps by 5.1 ps
in release 1.0, the revision's last miss. Aimed at 709.2 ps the worst path into ``held[20]`` was 18 cells, and
at 690 ps it is 12 cells. In the routed base the path that missed, from ``u_regs/working_v_step_n[0]``, has 22
cells and 62.0 ps to spare at 709.2 ps on sign-off's parasitics. The synthesized cell count is 0.6% below that of
the 735.3 ps netlist.

Every repair keeps 26 ps of setup slack at 735.3 ps, the difference of the two periods (26.1 ps). A path between
registers then meets 709.2 ps as repaired. The port budgets are shares of the period (0.4 at inputs, 0.5 at
outputs), so at 709.2 ps they shrink by 10.4 and 13.1 ps, within the margin. Hold repair keeps the same setup
margin. In release 1.0 it had put a hold buffer (``hold24960``) on the D pin of
``u_vweight/g_walker[1].held[20]``, which every path into that register shares, because the buffer left the
end's setup slack positive at 735.3 ps; on routed wires that end kept 61.4 ps of hold slack at FF, so the buffer's
20 ps went to setup alone. 31 hold buffers of release 1.0 sat so on ends with under 26 ps of setup slack, and
none of the new base's do.

One margin serves every path group. The ``ring_clk`` paths have over a nanosecond to spare, and the asynchronous
and path delay groups keep over 80 ps at 709.2 ps. The margin costs no SLVT share (16.4% of cells against 17.8%)
and no cell count (111,150 placed standard cells against 111,401), and the cells grew by 0.9% in area (20,772
against 20,583 um2). Its cost is wiring. The repair's buffers filled the strip between the keep-out and the
southern bank row, through which every wire to the banks under the keep-out must pass, and the router could not
close there. That strip has no rows (Floorplan). With signal routing from M2 (run record "V0 cuts under pin
arms") and the RTL of release 1.4 the share is 21.9% of 115,140 cells (20,960 um2), with 10.1 points of the cap
to spare.

The revision's rounds need no threshold swaps on this base, so its SLVT share is the base's. On release 1.0's
base round 1 took 87 swaps, 0.08 points of the share.

The margin holds on the flow's own extraction, which read +29.1 ps at 735.3 ps on release 1.4's base.
Sign-off's extraction reads the base at +36.1 ps, on a path of the output stage's address arithmetic, and at
709.2 ps round 1 finds no path under its aim of +3 ps (+10.1 ps at worst), so it keeps the base's layout as the
revision's, with an instance count of 0, and the revision's sign-off reads +10.0 ps at SS, on the same path. Sign-off's
frozen check cannot judge such a revision, since its start is the final layout itself. The round's timer counts the port budgets as sign-off does (ECO revision, Port
budgets).

The register file clock gates are part of the frozen tree, so an enable path that missed at 709.2 ps
could be repaired only ahead of the gate.
