Clock tree and routing
======================

SRAM clock lead
---------------

The first clock tree balanced the register files with the registers, so the bank clock pins arrived between
11 ps early and 7 ps late at the slow corner, against the plan's 60 ps ahead of the update port registers. Three
ways to build the lead were tried on the four-lane design:

============================================= ============================ ====================================
attempt                                       lead, slow                   outcome
============================================= ============================ ====================================
register files on local taps, a buffer each   -51 to +87 ps                taps shared and far; dropped
a tree of their own from the root             19 to 36 ps (one group),     buffer delays do not track from slow
                                              -10 to 100 ps (three)        to fast; the south row is far; dropped
the register file pins given -62 ps of        54 to 69 ps, 33 to 42 fast   kept
latency, built as skew on purpose
============================================= ============================ ====================================

The kept scheme is ``flow/cts.tcl`` with the tree builder's latency-as-skew option in the tool hook. A target of
65 ps left 26 ps at the fast corner on the southern banks near the centre, whose clock wire goes round the
keep-out, so the target is 70 ps with 20 ps of tolerance, and pins short of 35 ps at the fast corner get more
lead on a second build. On the two-lane design the lead is 62.6 to 83.1 ps at the slow corner (mean 72) and
34.6 to 48.3 ps at the fast corner. The plan's "about 60 ps slow" and "at least 30 ps fast" cannot both hold on
every bank, and the fast floor was given priority.

The first global route showed -45.7 ps in the horizontal filter's product stage. The cause was the tree: the
select and product registers of a lane sit behind different clock gates, on branches 40 to 77 ps apart. It did
not recur after the tree was rebuilt.

Routing round the keep-out
--------------------------

Global routing of the two-lane design stopped (GRT-0116) with 7% of the die over what detailed routing can fill,
up to 163% at the keep-out's south-east corner. The wires from the update ports to the southern banks pass
through the 14.7 um between the keep-out and the bank row and round its flanks. Lower layer adjustments and
routability-driven placement changed nothing. Limiting cell density during global placement to 5% in the 14 um
beside the keep-out and the corridor under it, and to 40% in the strip above it, halved the overflow and let
global routing pass with setup met:

=================================== =========== =========== ==============================
stage (two lanes)                   setup WNS   hold        other
=================================== =========== =========== ==============================
placement                           +6.2 ps     -3.1 / -7.7 utilization 68.7%
clock tree                          +12.6 ps    +10.0 fast  8,844 hold buffers, 71.5%
global route                        +10.9 ps    +10.1 fast  1,360 gcell edges over the
                                                            adjusted capacity, none full
=================================== =========== =========== ==============================

Detailed routing first left 4,872 violations: vias from M5 onto the register file pins came within 24 nm of the
macros' own M4 supply stripes. A 0.1 um M5 obstruction over each pin column brought that to 167, and the density
limits and the router's clean-up to 3. The flow's last step moves the two cells behind those three markers and
reroutes their 13 nets, which clears the markers but leaves 11 nets open at their M1 pins. That is where the
flow stops: ``make route`` fails and no final database is written.

A filled copy of that routed database, made outside the flow, was given to the sign-off command's placement,
slack, electrical and routing checks. Placement and slack passed (42 of 42 items: setup +99.0 ps at SS, hold
+5.4 ps at FF). Electrical failed on 104 ports that meet logic with no buffer between, and routing failed on 10
open nets, the rerouted ones. These results come from a scratch copy and are not reproduced by the committed
flow.

Next: route again from global routing with the faulty nets' guides rebuilt, insert port buffers at placement
and keep them through repair, and repair timing on extracted parasitics after detailed routing.

Runs: the flow's stages on the working trees after commits 3e1fc16 (four lanes) and f6be1a6 to a255496 (two
lanes), 8 threads.
