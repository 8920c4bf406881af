Base for the 1.41 GHz revision
==============================

Release 1.0's base missed 709.2 ps by 22.5 ps at 67 endpoints (TNS -482.4 ps, 769 instances on the failing
paths), and its one ECO round left the vertical filter's walker 5.1 ps short. The revision may change no logic,
so the base is now built for the revision's period. Every layout below was built from the frozen RTL at 8 layout
threads (7 for run 40), which give the same layout.

Synthesis
---------

Synthesis builds each sum as wide as its timing needs. Its estimate at the base's 735.3 ps gave the walker 114 ps
to spare, so ``next_position`` and ``start`` became a carry chain through MAJ and FA cells from bit 0, which the
layout stretched to 34 stages. Worst path into ``u_vweight/g_walker[1].held[20]`` in the synthesized netlist, at
SS with ideal clocks and no wires:

=========================== ======== ============== ========= ==============================================
synthesis aim               cells    arrival (ps)   netlist   synthesis's own estimate of the clock
=========================== ======== ============== ========= ==============================================
735.3 ps (release 1.0)      22       565.4          92,603    met with 2 ps to spare
709.2 ps                    18       565.9          91,162    missed by 62 ps (a partial-sum slot path)
709.2 ps, late derate 1.10  n/a      503.4          92,281    missed by 67 ps
690 ps                      12       528.6          92,034    met with 2 ps to spare
=========================== ======== ============== ========= ==============================================

The 709.2 ps netlist with the derate laid out at -27.9 ps with 5 markers and a refused extraction (run 41), the
690 ps netlist at +28.7 ps with 1 marker (run 40), both with the margin below. Synthesis aims at 690 ps.

Setup margin and hold repair
----------------------------

Every repair keeps 26 ps of setup slack at 735.3 ps (the periods differ by 26.1 ps), hold repair too. Release
1.0's hold repair after the tree had buffered the D pin of ``held[20]`` (``hold24960``, BUFx4), the end that
the walker's long paths share with the short ones, since that left its setup slack positive at 735.3 ps. On
sign-off's parasitics of release 1.0, 31 hold buffers drove register pins with under 26 ps of setup slack, and
that end kept 61.4 ps of hold slack at FF with its buffer. On run 40 none did.

Run 40 (690 ps netlist, margin, release 1.0's pins), sign-off's parasitics and slack: setup +35.1 ps at SS and
hold +9.9 ps at FF; at 709.2 ps the worst path is +8.6 ps and no endpoint misses. Its walker path at 709.2 ps:
launch at 506.9 ps, capture at 433.7 ps, 22 cells, +52.7 ps.

Routing
-------

With the pins inside the die (run 42) the same flow left 77 router markers, and the extraction refused the
layout. The markers stood on M6 over the southern banks under the keep-out and over the northern banks at
x 150 um. The global route's overflow lay in the strip between the keep-out and the southern bank row and over
the banks below it, 12,263 tracks against 7,272 in release 1.0, and the strip held 465 cells, most of them the
repair's buffers (397 in release 1.0). Tried on that layout:

======================================================== ================ ===================================
change                                                   overflow         route
======================================================== ================ ===================================
router seed 2                                            12,263 tracks    90 violations after the first route
placement density 0.60                                   same placement   the density's floor is 0.655
corridor blockages kept through the placement's repair   same placement   byte for byte
global route adjustment 0.3 on M2 to M7                  18,336 tracks    63 violations
wires off the tracks (``-spread_off_track``)             12,263 tracks    78 violations
the strip's capacity halved in global routing            44,123 tracks    setup -176.2 ps, stopped
no setup margin in the global route's repair             12,993 tracks    stopped
routability-driven timed placement                       same placement   byte for byte
release 1.0's pins (run 40 again, 8 threads)             8,397 tracks     the same layout as run 40, 1 marker
**no rows in the strip under the keep-out** (run 43)     6,136 tracks     7 markers, extraction refused
the same, router seed 2 (run 44)                         6,136 tracks     0 markers
no rows in the strip and its flanks, 14 um each side     4,925 tracks     1 marker, hold +5.6 ps at FF
======================================================== ================ ===================================

Without rows the strip keeps its tracks for the wires to the banks under the keep-out, and the global route's
setup went from -112.2 to -13.5 ps. The 7 markers left with the router's first seed were one knot among
eight-input gates of the update ports at the corner of a northern bank (x 146, y 160 um) and one short in bank
18's channel. The second seed routed them clean on the same global routes, and the flow keeps it. That knot is
the weakest place of the layout: another netlist can bring it back.

Run 44, as the flow now builds it, on its own extraction: setup +26.5 ps at SS, hold +10.0 ps at FF, 0 markers,
0 antenna violations. SLVT 16.4% (18,182 of 111,150 cells), utilization 73.11% of the core less the keep-out;
the layout gate, clock check and equivalence pass.

Clock tree
----------

The clock check now gives the registers behind clock gates against those on free branches, and the spread of
each gate's mean arrival. On release 1.0 at SS the gate means spread over 36.8 ps, those behind gates arrived
4.8 ps before the free branches' mean, and the walker's launch came 73.5 ps after its capture on sign-off's
report (with the derates). On placement estimates right after the tree of run 40, the walker's and the working
registers' gates stood within 1.6 ps of the clock's mean, so the imbalance comes with the routed clock wires,
not from the tree's levels. Delaying the gates whose registers lead the mean (one buffer ahead of the gate)
therefore found nothing to do on estimates (0 of 1,759 gates at 15 ps), and was left out. A tree with a skew
bound of 25 ps (40 in the flow) put the mean insertion at 658 ps against 517 and missed hold by 16.9 ps at FF
on global routes, and the layout tool's repair of the routed tree undid its only round (10,541 violations). The
walker path no longer needs the skew: it has over 50 ps at 709.2 ps.
