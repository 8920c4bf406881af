Integration notes
=================

``mokolo_scl`` is delivered as one hardened block in two revisions, each with its GDS, LEF, Liberty for the
slow, typical and fast corners, netlist, SPEF and SDC for the modes ``func`` and ``shift``. The flow's ``routed`` target
builds the base's views into ``build/mokolo_scl/views/`` and ``make eco-views`` the 1.41 GHz revision's into
``build/eco/views/``, and they are not kept in the repository. The register files' Liberty has a typical view
alone, which both corners read with doubled derates, and their power is the model's clock pin energy with the
specification's estimates of 1.1 and 0.6 mW added, so every timing and power figure that includes them is an
estimate.

Placement at the top
--------------------

The outline is fixed at RTL freeze and never grows. Signal pins are on M4 (west and east) and M5 (north and south).
The supply pins are the M8 and M9 straps of the block's top mesh, so the top's mesh must cross them on M9 and
connect by vias from M9 down to M8 wherever the two overlap. Signal routing inside the block runs on M2 to M7: M1
holds only the cells' own shapes, the rails and the M1 of V1 landings on pins. The top may route over the block
on M8 and M9 only where its own supply does not need the tracks.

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

Each signal pin is a rectangle inside the die that touches its edge, centred on a routing track of its layer, so
the top's wire meets it at the boundary on the same layer and track. The length runs into the block from the
edge. It is four pitches of the 0.048 um layer that crosses the pin, so that a via of the top's router fits on any
of three crossing tracks wholly on the pin. Track centres count from the die's lower left corner. The M8 and M9
supply straps end on the die's edge.

====== ================ =========== ============ =====================
layer  edges            width (um)  length (um)  track centres (um)
====== ================ =========== ============ =====================
M4     west and east    0.024       0.192        y = 0.012 + 0.048 k
M5     north and south  0.024       0.192        x = 0.012 + 0.048 k
====== ================ =========== ============ =====================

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

The block has one supply and one ground, at 0.7 V typical. It is fed by bumps that land on its M9 straps, one
every 43.2 um across the block (every fourth M9 strap of the net) and one every 45 um up it, with the two rails
staggered. Each pad is 16 um long along its strap.

====== ================================================== ==============================
rail   pad centres across the block, x (um)               pad centres up the block, y (um)
====== ================================================== ==============================
VDD    8.96, 52.16, 95.36, 138.56, 181.76, 224.96          20, 65, 110, 155
VSS    27.76, 70.96, 114.16, 157.36, 200.56, 243.76        42.5, 87.5, 132.5, 177.5
====== ================================================== ==============================

The places follow the block's top mesh, whose M8 and M9 straps are 10.8 um apart. Each pad then sits on a strap of
its own net and covers a crossing of that net's M8 and M9 straps, so its current enters the mesh without running
along M9 first. The pad's length matters, because M9 is thin. In the estimates of the run record Power grid, the
clock-gated design dropped 3.37% and 4.40% (VDD, VSS) with the current taken at the centre of each pad alone,
against 1.77% and 1.73% with the pad's full length.

The static drop limit is 3% of the supply (21 mV) on each rail at the typical corner, at the workload's power with
1.1 mW for each bank and 0.6 mW for each context SRAM added. It counts from the pads, which the analysis holds at
0.7 V and 0 V, so the drop in the package and the top's own supply comes on top of it and must be budgeted by the
top. Of the 21 mV, 8 mV is for the top mesh with its via stacks and 13 mV for the lower grid and the macro hookup.
In that record's sign-off run (run 15), with clock-gated register files and four M5 straps of each net over every
macro, the block drew 121.3 mW and dropped 12.4 mV on VDD and 12.1 mV on VSS, of which an estimate puts 5.5 mV
below M9. The flow keeps two M5 straps a macro, for which the estimate reads 1.82% and 1.80%. The drop follows the
power, so the grid holds 3% up to about 205 mW with the same spread. The whole sign-off of the gated base (run 011)
read 120.5 mW and 1.65% on VDD and 1.71% on VSS, that of release 1.0's base (flow of commit 9ee0c9d, on the frozen
core) 121.8 mW and 1.70% on VDD and 1.54% on VSS, that of release 1.1's first run (commit cb5b35c) 128.8 mW and
1.75% on VDD and 1.55% on VSS, that of release 1.1 (commit 7bc5be2, signal routing from M2) 131.5 mW and 1.68%
on VDD and 1.59% on VSS, that of release 1.2 (commit b9596e9) 118.2 mW and 1.57% on VDD and 1.62% on VSS, with
120.4 mW and 1.60% and 1.65% for the revision at 709.2 ps, and that of release 1.3 (commit c7b8007) 119.2 mW and
1.62% on VDD and 1.59% on VSS, with 121.5 mW and 1.65% and 1.62% for the revision at 709.2 ps, and that of
release 1.4 (commit 5922535) 122.3 mW and 1.63% on VDD and 1.75% on VSS, with 124.6 mW and 1.66% and
1.79% for the revision at 709.2 ps.

Revisions
---------

The 1.41 GHz revision is the base's routed layout after ECO rounds, with the base's outline, pins, macros, power
grid, clock tree and logic, so the top's placement, supply, clock and reset plans hold for both. Only the clock
period and the port budgets that follow it change (40% and 50% of 709.2 ps, 283.7 and 354.6 ps). The pin
geometry above is that of both revisions from release 1.1 on.

From release 1.1 the base is built for the revision's period (specification, ECO revision). In releases 1.4
and 1.3, as in release 1.1, round 1 found no path under its aim and kept the base's layout, so the revision's
layout, GDS, netlist, SPEF and LEF are the base's, and its Liberty views and SDC differ by the period alone. In release 1.2
round 1 resized one cell, so the revision's layout, GDS, netlist and SPEF differed from the base's in that cell
and its wires. In release 1.0 round 1 changed the threshold of 87 cells and left setup
5.1 ps short at 709.2 ps at the slow corner on two internal endpoints of the vertical filter, and its pins stood
half outside the die.
