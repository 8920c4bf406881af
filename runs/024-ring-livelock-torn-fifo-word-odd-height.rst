Ring livelock, a torn crossing FIFO word and pictures of odd height
===================================================================

Three faults of release 1.1 (commit 7bc5be2), each against the specification's own rules, were mended in the
RTL of commits 8d748ce, 2d30097 and 5128178, with tests that fail before the mend and pass after it.

Register ring
-------------

The node took a read only while no read of its own was outstanding, and a response left only in a slot in
which no frame passed. A master that keeps three reads for node 5 pending and sends each returned frame again
in the next slot fills every slot with reads that pass, so the outstanding read's response never left and
nothing was taken again. A refused write's error response ahead of the read, and a read returned after a core
reset, waited in the same way. Taking a read in the slot in which its predecessor's response leaves cures the
first case only, since the error response of a refused write can stand in front of that response.

The node now keeps one command unfinished at a time. It takes the next request for itself in the slot in
which the unfinished command's response, error response or returned read leaves, and the core answers an
accepted write with a word of kind write through the response FIFO, which the node pops without a slot. Only
one output can then wait, and any request for node 5 makes room for it. The price is the write rate: a write
holds the node for the round trip through both FIFOs, about three ``ring_clk`` cycles, and the bench's master
sends most back-to-back writes twice.

The ``ring_full`` run (commit 28b8d0e) drives the ring master in an eager mode, with three reads pending and
every returned frame sent again in the next slot, for 30 answers, then the same after ARM and a refused setup
write. Both parts share one run, because sign-off's bench takes at most twelve runs (thirteen failed its design
check with ``13 runs (at most 12)``).

========================================== =========================== ===========================
``ring_full``, reads answered of 30        RTL of 7bc5be2              current RTL
========================================== =========================== ===========================
reads alone                                0, 9 failures in the run    30, at most 6 edges each
after a refused write                      0                           30, at most 6 edges each
========================================== =========================== ===========================

Crossing FIFOs
--------------

The write side withdrew a push combinationally from its own synchronized reset, which asserts between clock
edges. Its pointer flops and the 44 unreset bits of the slot could take the withdrawal on different sides of an
edge, so the reader in the other domain, not in reset, could take a word of which only part had been written.
Each side's free flag now comes from its hold register alone (the read side gained ``rd_hold``), so every push
and pop is one decision at an edge. A side may still push or pop on the edge at which its hold is set, which
the specification now says. From a random start the hold assertion met a clear on the first edge of a reset
(random start 3 of ``reset_sweep``), so it allows that edge.

A simulation at cycle granularity cannot show the fault, so the new own check ``reset-cone`` (commit 843f327)
reads the synthesized netlist and fails when any pointer or storage register of the two FIFOs has a reset pin or
an asynchronously cleared flop in its combinational fan-in:

=============================================== ==================================================================
netlist                                         ``reset-cone``
=============================================== ==================================================================
RTL of 7bc5be2                                  ``FAIL 376 of 376 ... u_cmd_fifo/storage[0][43:0] from
                                                u_ring_reset_sync/stage2 ...``
current RTL                                     ``PASS 31,467 registers ..., 376 ... without an asynchronous
                                                source in their fan-in, 4,293 other registers with one``
=============================================== ==================================================================

The check is structural. It shows that the pointer and storage registers follow no reset through gates. That
each hold and request register, which does take the reset, resolves as one decision is the ordinary
synchronizer assumption and is not simulated.

The constraints bounded the path from ``ring_rst_n`` through the ring synchronizer's clear into
``u_ring_reset_to_core`` only by the pin's 5 ns. It now has one ``clk`` period, as every crossing has; the
timer reports it at 120.6 ps against 704.6 ps required on the synthesized netlist. Sign-off's crossing entry
that took every register reached from a reset pin, with a reason that was false for the FIFO pointers and
storage, is split: the carried resets' first stages are checked as synchronizers, and the reason-only entry
names the units and the FIFO hold and clearing registers alone. On floorplan DEFs of the two RTLs:

=============================================== ==================================================================
``signoff run ... --only crossings``            result
=============================================== ==================================================================
RTL of 7bc5be2                                  ``FAIL crossings 8 of 10``, 376 unlisted crossings into the FIFO
                                                pointers and storage
current RTL                                     ``PASS crossings 10 of 10``
=============================================== ==================================================================

Pictures of odd height
----------------------

The picture's last entry needs every other plane's finished flag. The flags were cleared at the first luma row
of each superblock row and set again only by a segment's top row. With ``SRC_H`` = 64n + 1 the chroma planes end
a superblock row before the luma plane, so no chroma segment ran in the last superblock row and no entry carried
the picture's end. The restart now sets the flag of every plane whose last row lies above the new superblock
row. The ``extreme`` run has five such pictures; on the RTL of 7bc5be2 all five did not end (``picture 3 with a
broken setup did not end: STATUS 00020002``), and on the current RTL all five end without ``SLOT_ERROR``.

Bench time
----------

At sign-off's four runs at a time the bench's RTL runs took 26.2 s in all for the eleven runs of release 1.1
and 30.0 s for the twelve runs now (``--only lock,design,bench`` on this machine, against the plan's 40 s). The
five new pictures add about 2.2 s to ``extreme``, and writes sent twice add 0.65 s to ``wide``.

Not checked
-----------

* A response of node 5 still waits while frames for other nodes fill every slot, since those always pass.
  No other node was simulated.
* The mend of the restart flags was run on the five heights of the ``extreme`` run and the pictures of the
  other runs, not proved for every setup.
* No script or patch of an ECO or metal change was specific to release 1.1's layout, so none is set aside.
