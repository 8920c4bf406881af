ECO trial rounds on release 1.1's base
======================================

On release 1.0's base no resize or buffer of the ECO round routed clean: the router left the nets of resized cells
without wire, or took up the wires of port nets whose pins stood half outside the die. Release 1.1's round found
no path under its aim of +3 ps and made no edit, so its route was not exercised on the new base. Two trial rounds
ran on the base of release 1.1's second release run (commit 7bc5be2, scripts unchanged since), with the aim raised
on the command line to force edits (``make -f eco/eco.mk eco-round-1 ECO_SETUP_MARGIN=20``, and ``=35``), each
into a folder of its own. Since neither plan took a buffer, a third round at +20 ps ran with the planner of the
trial's copy edited to offer buffers alone (``kinds = ["buffer"]`` in ``choose``). None is part of the release.

========================================= =================== =================== ===================
figure                                    aim +20 ps (run 55) aim +35 ps (run 56) buffers (run 57)
========================================= =================== =================== ===================
paths under the aim                       75                  840                 75
edits                                     10                  52                  1
of them threshold changes alone           5                   32                  0
resizes of drive                          5                   20                  0
new buffers                               0                   0                   1
cells placed again / nets routed again    5 / 15              20 / 50             1 / 2
router markers, wiring faults after       0, 0                0, 0                0, 0
setup WNS at 709.2 ps, SS, before         +7.00 ps            +7.00 ps            +7.00 ps
setup WNS at 709.2 ps, SS, after          +11.24 ps           +11.78 ps           +7.00 ps
hold WNS, FF                              +9.43 ps            +9.43 ps            +9.43 ps
SLVT cells                                21,737 (19.40%)     21,758 (19.42%)     21,734 (19.39%)
instances touched                         10 (0.01%)          52 (0.04%)          1 (0.00%)
========================================= =================== =================== ===================

Slacks are the round's timer on sign-off's parasitics of the start for "before" and on the same extraction of the
round for "after". Each round took under three minutes at four threads, the route included. Every resize routed
at the first attempt, with no net refused and no net left open.

Sign-off on the second trial (``signoff run signoff/mokolo_scl_eco.toml -D eco=... --only frozen,routing``):
``PASS frozen 8 of 8 items passed`` (cells_resized=52, cells_moved=16, nets_rerouted=50) and ``PASS routing 6 of
6 items passed``. With a layout that differs from its start, the frozen check judges every kept item, so its
fault on the release's revision is that of a revision that is its own start alone. The round's equivalence proof
against the base passed as well (``make -f eco/eco.mk eco-equivalence``).

The first two plans chose no buffer: every buffer tried either took more from the paths beside it than it gave
the path under the aim, or gained less than a resize. With buffers alone on offer, one buffer (``BUFx8`` after
``rebuffer11316``, 12.7 ps on its paths by the trials) passed the planner's rules at +20 ps, and it routed clean
with its two nets. It left the worst path as it was, so the slack did not move. Sign-off's frozen check passed 8 of
8 items on that round too, its routing check 6 of 6, and the round's equivalence proof passed. One buffer is a
small sample. The route method of release 1.0's trials (the start's wires copied and given back to the nets that
the route broke) was not needed and stays out of ``eco/``. Whether the pins inside the die or signal routing from
M2 cured the route was not separated.

The release keeps its aim of +3 ps. Its revision meets every figure of sign-off without an edit, and a larger aim
would touch cells for no figure that sign-off misses.
