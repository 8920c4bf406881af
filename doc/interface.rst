Mokolo-SCL interface
====================

This is what is seen at the ports and registers of ``mokolo_scl``. Behaviour behind them is in the
specification (Mokolo-SCL specification). Bits are numbered from 0, and every reset value is 0 unless a table
says otherwise.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

============== ===== ====================================================================
port           dir   description
============== ===== ====================================================================
clk            in    core clock, 735.3 ps (1.36 GHz)
rst_n          in    core reset, active low, asserted asynchronously
ring_clk       in    register ring clock, 5 ns, asynchronous to ``clk``
ring_rst_n     in    ring reset, active low, asserted asynchronously
============== ===== ====================================================================

Register ring (``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ============================================================
port                dir   description
=================== ===== ============================================================
ring_in_valid       in    a frame is present
ring_in_kind[1:0]   in    0 write, 1 read request, 2 read response, 3 error response
ring_in_addr[15:0]  in    ``[15:10]`` node number, ``[9:0]`` register address
ring_in_data[31:0]  in    write data, read data, or error code
ring_out_*          out   the same four fields, one ``ring_clk`` cycle later
=================== ===== ============================================================

There is no handshake: every frame moves one stage a cycle. ``ring_out_valid`` is low while the ring domain is
in reset.

Pixel stream (AXI4-Stream slave, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ======================================================
port                 dir   description
==================== ===== ======================================================
s_axis_tvalid        in    beat valid
s_axis_tready        out   beat accepted when both are high on a rising edge
s_axis_tdata[127:0]  in    eight samples, column ``i`` in ``[16i+9:16i]``
s_axis_tlast         in    last beat of a superblock, not checked
s_axis_tuser         in    first beat of a picture
==================== ===== ======================================================

``s_axis_tready`` is low while the core domain is in reset.

Write master (AXI4 write channels, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ====== =====================================================
port                     dir    value
======================== ====== =====================================================
m_axi_awvalid, awready   out/i   address handshake
m_axi_awid[3:0]          out    plane: 0 luma, 1 Cb, 2 Cr
m_axi_awaddr[39:0]       out    start address, a multiple of 16
m_axi_awlen[7:0]         out    beats less one, at most 15
m_axi_awsize[2:0]        out    4 (16 bytes)
m_axi_awburst[1:0]       out    1 (INCR)
m_axi_awcache[3:0]       out    3 (normal, bufferable)
m_axi_awprot[2:0]        out    0
m_axi_wvalid, wready     out/i   data handshake
m_axi_wdata[127:0]       out    eight output samples in 16-bit containers
m_axi_wstrb[15:0]        out    the bytes of the burst's own samples
m_axi_wlast              out    last beat of a burst
m_axi_bvalid, bready     in/ou   response handshake
m_axi_bid[3:0]           in     above 2 is an error
m_axi_bresp[1:0]         in     other than 0 is an error
======================== ====== =====================================================

``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` are low while the core domain is in reset. Outside
reset, ``m_axi_bready`` is high. Each channel follows the AXI4 rules: a valid signal, once high, stays high
with its payload unchanged until the handshake. The channels may be held back independently. The address of a
burst is offered no later than its first data beat.

Scan
~~~~

=================== ===== ==========================================================
port                dir   description
=================== ===== ==========================================================
scan_mode           in    test mode: resets come from the pins; 0 in functional use
scan_en             in    shift enable; 0 in functional use
scan_in[15:0]       in    chain inputs; chain 15 is the ring domain's
scan_out[15:0]      out   chain outputs
=================== ===== ==========================================================

Registers
---------

A register is 32 bits at a word address ``addr[9:0]`` of node 5. Reads of unlisted addresses return 0 and
writes to them are accepted and ignored. Writes to R registers are accepted and ignored. Bits outside a
register's fields read 0, and writes to them are ignored. W1 means a write of 1 to the bit acts and a write of 0 does nothing.

========== ============== ====== ==================================================================
address    name           access fields
========== ============== ====== ==================================================================
0x000      CTRL           W      ``[0]`` ARM (W1), ``[1]`` CLEAR (W1) clears the sticky status bits; reads 0
0x001      STATUS         R      see below
0x002      SRC_SIZE       RW     ``[13:0]`` SRC_W, ``[29:16]`` SRC_H
0x003      DST_SIZE       RW     ``[12:0]`` DST_W, ``[28:16]`` DST_H
0x004      H_STEP         RW     ``[19:0]`` horizontal step, 16 fraction bits
0x005      V_STEP         RW     ``[19:0]`` vertical step, 16 fraction bits
0x006      H_INIT_Y       RW     ``[19:0]`` luma horizontal position of output 0
0x007      H_INIT_C       RW     ``[19:0]`` chroma horizontal position of output 0
0x008      V_INIT_Y       RW     ``[19:0]`` luma vertical position of output row 0
0x009      V_INIT_C       RW     ``[19:0]`` chroma vertical position of output row 0
0x00A      BASE_Y_LO      RW     ``[31:4]`` luma base address bits 31 to 4; ``[3:0]`` read 0
0x00B      BASE_Y_HI      RW     ``[7:0]`` luma base address bits 39 to 32
0x00C      BASE_CB_LO     RW     as BASE_Y_LO, for Cb
0x00D      BASE_CB_HI     RW     as BASE_Y_HI, for Cb
0x00E      BASE_CR_LO     RW     as BASE_Y_LO, for Cr
0x00F      BASE_CR_HI     RW     as BASE_Y_HI, for Cr
0x010      STRIDE_Y       RW     ``[23:4]`` luma row stride in bytes; ``[3:0]`` read 0
0x011      STRIDE_C       RW     ``[23:4]`` chroma row stride in bytes; ``[3:0]`` read 0
0x020      MT_ADDR        RW     ``[5:0]`` memory (0 to 43 banks, 44 to 47 context SRAMs), ``[14:8]`` word
0x021      MT_WDATA_LO    RW     test write data bits 31 to 0
0x022      MT_WDATA_HI    RW     test write data bits 63 to 32
0x023      MT_CMD         W      1 reads the word into MT_RDATA, 2 writes MT_WDATA to it, other values do
                                 nothing; reads 0
0x024      MT_RDATA_LO    R      test read data bits 31 to 0
0x025      MT_RDATA_HI    R      test read data bits 63 to 32
0x030      ID             R      ``0x53434C00`` plus ``LANES``
0x100      HCOEF_Y        RW     256 words, phase ``p`` tap ``t`` at ``0x100 + 8p + t``, ``[9:0]`` signed
0x200      HCOEF_C        RW     256 words, chroma, as HCOEF_Y
0x300      VCOEF_Y        RW     128 words, phase ``q`` tap ``t`` at ``0x300 + 4q + t``, ``[7:0]`` signed
0x380      VCOEF_C        RW     128 words, chroma, as VCOEF_Y
========== ============== ====== ==================================================================

Setup registers (0x002 to 0x011) read back the pending copy. Coefficients read back as written, sign-extended
to 32 bits. The word addresses of a memory are 0 to 127 for a bank and 0 to 63 for a context SRAM; higher
bits of ``MT_ADDR[14:8]`` are ignored for a context SRAM. MT_CMD on memory 48 to 63 does nothing.

STATUS
~~~~~~

======== ================ ==========================================================================
bits     name             meaning
======== ================ ==========================================================================
0        IDLE             no started picture is unfinished; reset value 1
1        RUNNING          a started picture is unfinished
2        ARMED            the pending setup is armed and its picture has not started
3        COEF_REFUSED     sticky: a coefficient write was refused
4        SETUP_REFUSED    sticky: a setup write was refused
5        MTEST_REFUSED    sticky: a context SRAM test access was refused
6        WRITE_ERROR      sticky: a write response had an error or an unknown ID
7        SLOT_ERROR       sticky: the partial-sum engine saw an update its slot did not expect
31:16    PICTURES         finished pictures, wrapping at 65,536
======== ================ ==========================================================================

Refused requests
~~~~~~~~~~~~~~~~

A refused request gets an error response (kind 3) with its own address, and data 1 for a write. Reads are never
refused by this node, so data 2 is not sent by it.

=================================== ================================= ==================
request                             refused while                     sticky bit
=================================== ================================= ==================
write to 0x100 to 0x3FF             RUNNING                           COEF_REFUSED
write to 0x002 to 0x011             ARMED                             SETUP_REFUSED
MT_CMD 1 or 2 on memory 44 to 47    RUNNING                           MTEST_REFUSED
=================================== ================================= ==================

Where requests meet
-------------------

These are the cases in which two requests can meet on one address or resource, with the outcome.

=============================================== ======================================================================
case                                            outcome
=============================================== ======================================================================
bank word under update and a test access         The access enters the engine's issue stage between two updates and is
                                                 ordered with them. A test read returns the word as every earlier update
                                                 left it. A test write replaces all 64 bits, and later updates see it.
two test accesses                                Executed one at a time in ring order. The MT_CMD write completes before
                                                 the node takes the next command from its FIFO, so a following read of
                                                 MT_RDATA returns the accessed word.
context SRAM read and write of one row           Inside the tile input stage the write of a row's last columns and the
                                                 read of the same row for the next superblock are a cycle apart and
                                                 never on one edge. Test access to a context SRAM is refused while
                                                 RUNNING.
ring request while a command is unfinished      The request passes unchanged and the master sends it again,
                                                 unless the unfinished command's response, error response or
                                                 returned read leaves in that cycle. Then the request is taken.
coefficient write while a picture runs           Refused (table above). The tables the picture uses do not change.
setup write after ARM, before the start          Refused (table above). The armed setup reaches its picture unchanged.
ARM while armed                                  Accepted, with no effect.
ARM against the start of a picture               The start moves the pending copy and clears ARMED on one edge. A later
                                                 ARM arms the next picture.
setup write against the start                    Writes taken after the start go into the pending copy for the next
                                                 picture.
beat with ``tuser`` before the previous picture  Held with ``s_axis_tready`` low until the picture may start.
has drained
two updates of one word in consecutive cycles    Both apply, in order, through forwarding.
=============================================== ======================================================================

Reset at the ports
------------------

================================ =============================================================================
event                            outcome
================================ =============================================================================
``rst_n`` falls                  ``s_axis_tready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` fall
                                 at once. Frames for node 5 pass unchanged from at most three ``ring_clk``
                                 edges later. A read taken and not answered is put back on the ring
                                 unchanged, in the first slot in which no frame passes from the fourth
                                 ``ring_clk`` edge after ``rst_n`` falls.
first ``clk`` edge after the     ``s_axis_tready`` may rise two ``clk`` edges after ``rst_n`` rises. Beats
release of ``rst_n``             are discarded until one with ``s_axis_tuser``.
``ring_rst_n`` falls             ``ring_out_valid`` falls at once. Incoming frames are dropped.
release of ``ring_rst_n``        Frames pass from the third ``ring_clk`` edge after the release. Frames for node 5
                                 are taken from the sixth edge on, and may pass unchanged before it.
================================ =============================================================================
