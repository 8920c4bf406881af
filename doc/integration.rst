Integration notes
=================

``mokolo_scl`` is delivered as one hardened block with its GDS, LEF, Liberty for the slow, typical and fast
corners, netlist, SPEF and SDC for the modes ``func`` and ``shift``. The flow's ``routed`` target builds them
into ``build/mokolo_scl/views/`` from the routed database, and they are not kept in the repository. At this
commit routing does not complete (see the README), so no view has been built from the committed flow yet.

Placement at the top
--------------------

The outline is fixed at RTL freeze and never grows. Signal pins are on M4 (west and east) and M5 (north and
south). The supply pins are the M8 and M9 straps of the block's top mesh, so the top's mesh must cross them on
M9 and connect by vias from M9 down to M8 wherever the two overlap. Signal routing inside the block stops at
M7, and the top may route over the block on M8 and M9 only where its own supply does not need the tracks.

The 30 x 30 um keep-out, a third of the height up from the south edge and centred left to right, holds the
decoder cluster's process and temperature monitor. The block leaves it free of cells, routing on M1 to M7 and
the lower power grid. The top places the monitor there and routes to it on M8 and M9.

================== =========================================================================================
edge               pins
================== =========================================================================================
north              ``clk`` and ``rst_n`` at the centre, the register ring and ``ring_clk`` to the west of them
west               pixel stream from the loop filter
east               write master toward the NoC
south              scan, clear of the keep-out
================== =========================================================================================

Clocks and timing budgets
-------------------------

The block expects ``clk`` at 735.3 ps (1.36 GHz, or 709.2 ps for the 1.41 GHz revision) and ``ring_clk`` at
5 ns, asynchronous to each other. Port budgets count from the mean clock arrival at the block's registers, so
the top must balance its own registers at these ports to the block's insertion delay, which the Liberty views
give as the clock pins' latency.

============================= ===================================== =====================================
interface                     inputs (external delay, max)          outputs (external delay, max)
============================= ===================================== =====================================
pixel stream                  40% of the ``clk`` period             ``s_axis_tready``: 50%
write master                  40% (``awready``, ``wready``, B)      50%
register ring                 2.5 ns of ``ring_clk``                2.5 ns
scan in functional use        40%                                   50%
every port in scan shift      40% of 10 ns                          50% of 10 ns
============================= ===================================== =====================================

Every input is budgeted with a BUFx2 driver and every output with a 5 fF load.

Resets
------

``rst_n`` must be the decode cluster's reset, shared with the stream source and the interconnect's write port,
because a core reset abandons open bursts and outstanding responses. ``ring_rst_n`` resets the register ring
with its master. Both are asserted asynchronously and may be released at any time. Each must stay low for at
least 8 ``ring_clk`` periods and 16 ``clk`` periods with both clocks running, as the specification's reset table
gives.

Test
----

``scan_mode`` and ``scan_en`` must be tied low in functional use. In test, ``scan_mode`` takes every reset from
the pins. The sixteen chains run at 100 MHz on both clock ports, chain 15 on ``ring_clk`` and the others on
``clk``. Their lengths are in the flow's floorplan check report.

Power
-----

The block has one supply and one ground, at 0.7 V typical. The static IR drop budget inside the block is 13 mV
on each rail for the lower grid and the macro hookup, with 8 mV left for the top mesh, the two adding up to
the 21 mV (3%) of the requirements. The top must feed the M9 straps at a pitch of about 50 um or closer.
