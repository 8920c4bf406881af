Runs
====

One row a run that decided something, newest last. Slacks are at the slow corner for setup and at the fast
corner for hold, with OCV and uncertainty, on estimated parasitics unless the row says otherwise. Records of
the runs are in the files named.

=== ==================== ============ ========== ========= =========== ============ ====== =========== ======================================================
run stage reached        lanes        WNS (ps)   TNS (ps)  hold (ps)   overflow     DRC    area (um2)  record
=== ==================== ============ ========== ========= =========== ============ ====== =========== ======================================================
1   placement            4            +6.3       0         -8.9        not routed   n/a    18,000      ``001-trial-synthesis.rst``
2   bench workload       2            n/a        n/a       n/a         n/a          n/a    n/a         ``002-throughput-credits.rst``
3   mutants              2            n/a        n/a       n/a         n/a          n/a    n/a         ``003-first-mutants.rst``
4   global route         4            -45.7      -8,765    +2.3        5,010 edges  n/a    18,000      ``004-clock-tree-and-routing.rst``
5   global route         4            -3.6       small     +4.7        not counted  n/a    18,000      ``004-clock-tree-and-routing.rst``
6   global route         2            stopped    n/a       n/a         7% of die    n/a    16,220      ``004-clock-tree-and-routing.rst``
7   global route         2            +10.9      0         +10.1       1,360 edges  n/a    16,220      ``004-clock-tree-and-routing.rst``
8   detailed route       2            n/a        n/a       n/a         0            0      16,220      ``004-clock-tree-and-routing.rst``
9   placement (CI)       2            +6.2       0         -7.7        not routed   n/a    16,220      this table
10  mutants              2            n/a        n/a       n/a         n/a          n/a    n/a         ``003-first-mutants.rst``
11  mutants              2            n/a        n/a       n/a         n/a          n/a    n/a         ``003-first-mutants.rst``
12  detailed route       2            n/a        n/a       n/a         2,934 edges  3+6    16,220      ``005-routing-closure.rst``
13  routed repair        2            +6.6       0         +9.9        2,934 edges  0+1    16,220      ``005-routing-closure.rst``
14  whole sign-off       2            +4.4       0         +9.8        n/a          2      16,220      ``006-first-whole-signoff.rst``
15  IR sign-off          2            -21.2      -30.6     +1.1        3,533 edges  8+3    16,218      ``008-power-grid.rst``
16  detailed route       2            n/a        n/a       n/a         3,303 edges  7+0    16,231      ``007-register-file-gates-and-scan-order.rst``
17  detailed route       2            +20.5      0         +10.1       3,419 edges  11+0   16,231      ``007-register-file-gates-and-scan-order.rst``
18  detailed route       2            n/a        n/a       n/a         not read     3+3    16,231      ``007-register-file-gates-and-scan-order.rst``
19  detailed route       2            n/a        n/a       n/a         3,899 edges  17     16,231      ``007-register-file-gates-and-scan-order.rst``
20  detailed route       2            n/a        n/a       n/a         5,309 edges  4+2    16,231      ``007-register-file-gates-and-scan-order.rst``
21  routed repair        2            +3.6       0         +9.5        5,777 edges  1+3    16,231      ``007-register-file-gates-and-scan-order.rst``
22  routed repair        2            +9.0       0         +9.2        3,435 edges  4+5    16,231      ``007-register-file-gates-and-scan-order.rst``
23  ECO round            2            +3.4       0         +9.8        n/a          n/a    16,220      ``009-eco-trial-round.rst``
24  routed repair        2            +0.8       0         +9.9        6,092 edges  0+1    16,231      ``007-register-file-gates-and-scan-order.rst``
25  whole sign-off       2            +7.4       0         +10.0       n/a          1      16,231      ``011-gated-whole-signoff.rst``
26  ECO round            2            +3.0       0         +9.5        n/a          n/a    16,231      ``009-eco-trial-round.rst``
27  detailed route       2            n/a        n/a       n/a         4,493 edges  4+1    16,231      ``011-gated-whole-signoff.rst``
28  whole sign-off, ECO  2            +3.5       0         +9.6        n/a          1      16,231      ``009-eco-trial-round.rst``
29  routed repair        2            +1.0       0         +9.9        3,954 edges  1+0    16,231      ``012-frozen-core-closure.rst``
30  routed repair        2            +7.5       0         +9.7        5,154 edges  0+0    16,231      ``012-frozen-core-closure.rst``
31  routed repair        2            +2.6       0         +7.4        4,618 edges  0+0    16,231      ``012-frozen-core-closure.rst``
32  routed repair        2            +1.3       0         +9.8        5,298 edges  1+0    16,231      ``012-frozen-core-closure.rst``
33  routed repair        2            +0.8       0         +9.8        5,298 edges  0+0    16,231      ``012-frozen-core-closure.rst``
34  whole sign-off       2            +3.8       0         +9.4        n/a          0      16,231      ``013-release.rst``
35  ECO round            2            -12.8      -24.7     +9.4        n/a          0+0    16,231      ``013-release.rst``
36  whole sign-off, ECO  2            -5.1       -5.3      +9.4        n/a          0      16,231      ``013-release.rst``
37  whole sign-off       2            +3.8       0         +9.4        n/a          0      16,231      ``014-release-run.rst``
38  ECO round            2            -12.8      -24.7     +9.4        n/a          0+0    16,231      ``014-release-run.rst``
39  whole sign-off, ECO  2            -5.1       -5.3      +9.4        n/a          0      16,231      ``014-release-run.rst``
40  routed repair        2            +28.7      0         +10.2       5,273 edges  1+0    16,213      ``017-base-for-the-revision.rst``
41  routed repair        2            -27.9      -202.7    +9.8        6,687 edges  5+0    16,218      ``017-base-for-the-revision.rst``
42  routed repair        2            -72.8      -632.0    +9.6        7,010 edges  77+0   16,213      ``017-base-for-the-revision.rst``
43  routed repair        2            -17.2      -73.9     +10.0       4,505 edges  7+0    16,213      ``017-base-for-the-revision.rst``
44  routed repair        2            +26.5      0         +10.0       4,505 edges  0+0    16,213      ``017-base-for-the-revision.rst``
45  sign-off slack       2            +35.1      0         +9.9        n/a          n/a    16,213      ``017-base-for-the-revision.rst``
46  sign-off slack       2            +32.1      0         +9.7        n/a          n/a    16,213      ``017-base-for-the-revision.rst``
47  whole sign-off       2            +32.1      0         +9.7        n/a          2      16,213      ``018-release-1.1-run.rst``
48  ECO round            2            +6.1       0         +9.7        n/a          0+0    16,213      ``018-release-1.1-run.rst``
49  whole sign-off, ECO  2            +6.0       0         +9.7        n/a          2      16,213      ``018-release-1.1-run.rst``
50  whole sign-off       2            +33.2      0         +9.4        3,642 edges  0      16,213      ``019-v0-cuts-under-pin-arms.rst``
51  ECO round            2            +7.0       0         +9.4        n/a          n/a    16,213      ``019-v0-cuts-under-pin-arms.rst``
52  whole sign-off       2            +33.2      0         +9.4        n/a          0      16,213      ``020-release-1.1-second-run.rst``
53  ECO round            2            +7.0       0         +9.4        n/a          0+0    16,213      ``020-release-1.1-second-run.rst``
54  whole sign-off, ECO  2            +7.1       0         +9.4        n/a          0      16,213      ``020-release-1.1-second-run.rst``
55  ECO round (trial)    2            +11.2      0         +9.4        n/a          0+0    16,213      ``023-eco-trial-rounds-on-release-1.1.rst``
56  ECO round (trial)    2            +11.8      0         +9.4        n/a          0+0    16,213      ``023-eco-trial-rounds-on-release-1.1.rst``
57  ECO round (trial)    2            +7.0       0         +9.4        n/a          0+0    16,213      ``023-eco-trial-rounds-on-release-1.1.rst``
58  detailed route       2            +26.9      0         +9.6        2,709 edges  0+0    16,175      ``025-release-1.2-run.rst``
59  sign-off slack       2            +23.6      0         +9.4        n/a          n/a    16,175      ``025-release-1.2-run.rst``
60  ECO round            2            +9.7       0         +9.4        n/a          0+0    16,175      ``025-release-1.2-run.rst``
61  whole sign-off       2            +23.6      0         +9.4        n/a          0      16,175      ``025-release-1.2-run.rst``
62  ECO round            2            +9.7       0         +9.4        n/a          0+0    16,175      ``025-release-1.2-run.rst``
63  whole sign-off, ECO  2            +8.7       0         +9.4        n/a          0      16,175      ``025-release-1.2-run.rst``
64  detailed route       2            +26.9      0         +9.6        2,495 edges  0+0    16,158      ``026-read-outcome-paused-odd-height-clock-slew.rst``
65  sign-off slack       2            +27.4      0         +9.4        n/a          n/a    16,158      ``026-read-outcome-paused-odd-height-clock-slew.rst``
66  ECO round            2            +6.2       0         +9.4        n/a          n/a    16,158      ``026-read-outcome-paused-odd-height-clock-slew.rst``
67  detailed route       2            +29.1      0         +9.6        2,832 edges  0+0    16,158      ``026-read-outcome-paused-odd-height-clock-slew.rst``
68  sign-off slack       2            +30.9      0         +9.3        n/a          n/a    16,158      ``026-read-outcome-paused-odd-height-clock-slew.rst``
69  ECO round            2            +6.0       0         +9.3        n/a          n/a    16,158      ``026-read-outcome-paused-odd-height-clock-slew.rst``
70  whole sign-off       2            +30.9      0         +9.3        n/a          0      16,158      ``027-release-1.3-run.rst``
71  ECO round            2            +6.0       0         +9.3        n/a          n/a    16,158      ``027-release-1.3-run.rst``
72  whole sign-off, ECO  2            +5.8       0         +9.3        n/a          0      16,158      ``027-release-1.3-run.rst``
73  detailed route       2            +29.1      0         +9.8        3,227 edges  0+0    16,158      ``028-picture-finish-after-input.rst``
74  sign-off slack       2            +36.1      0         +9.7        n/a          n/a    16,158      ``028-picture-finish-after-input.rst``
75  ECO round            2            +10.1      0         +9.7        n/a          n/a    16,158      ``028-picture-finish-after-input.rst``
76  whole sign-off       2            +36.1      0         +9.7        n/a          0      16,158      ``029-release-1.4-run.rst``
77  ECO round            2            +10.1      0         +9.7        n/a          n/a    16,158      ``029-release-1.4-run.rst``
78  whole sign-off, ECO  2            +10.0      0         +9.7        n/a          0      16,158      ``029-release-1.4-run.rst``
=== ==================== ============ ========== ========= =========== ============ ====== =========== ======================================================

Area is the synthesized cell area without macros (13,296 um2 more). Run 8 has no router violation but 11 open
nets. Run 9 is the flow through placement in a fresh checkout of commit 063d5b3. From run 12 the DRC column gives
router markers and wiring faults (markers + faults), and for run 14 the sign-off deck's markers; runs 12 and 13
are the flow of commit 5b8f524 and run 14 its sign-off. Runs 16 to 22 are the gated design on the way to
the flow of commit d3ad20d (run 24), with slacks on the flow's own extraction where it was not refused. Runs 23 and
26 are ECO rounds at 709.2 ps on sign-off's extraction, of run 14's base and of run 24's. Run 27 is the
frozen-core floorplan of commit 1cd634c, whose extraction was refused. Run 28 is the whole sign-off of round 1 at
709.2 ps. Runs 29 to 33 are the frozen-core floorplan again with the closure changes, slacks from the flow's own
extraction; run 33 is the flow of commit 9ee0c9d. Runs 34 to 36 are the first release run: the base's whole
sign-off (``SIGNOFF PASS``), the ECO round at 709.2 ps on the round's own timer, and the revision's whole
sign-off (``SIGNOFF OPEN``, slack). Runs 37 to 39 are the same three steps in the single release run of
commit bf70d7e, from one clean checkout with no step run again; the route trials of the revision beside it are in
that record and are not rows. Run 15 is the flow of commit 28002c1 with four M5 straps of
each net over every macro, which did not stay in the flow, on the RTL with the register file clock gates, built
with a register file lead tolerance of 40 ps. Its slacks are on
placement estimates, since extraction refused the layout with its short.

Runs 40 to 46 build the base for the 1.41 GHz revision, with slacks at 735.3 ps. Run 40 is the netlist synthesized
at 690 ps with the 26 ps setup margin on release 1.0's pins, run 41 the netlist synthesized at 709.2 ps with a late
derate of 1.10. Runs 42 to 44 have the pins inside the die: run 42 as the flow then stood, run 43 with no rows in
the strip under the keep-out, run 44 with the router's second seed as well, which is the flow of commit 6e7f15e.
Runs 41 to 43 are on placement estimates, since extraction refused their layouts; the others are on the flow's own
extraction. Runs 45 and 46 are sign-off's parasitics and slack of runs 40 and 44. Runs 47 to 49 are the release run
of commit cb5b35c: the base's whole sign-off (``SIGNOFF FAIL``, drc), the ECO round at 709.2 ps on the round's own
timer, which changed nothing, and the revision's whole sign-off (``SIGNOFF FAIL``, frozen and drc); their DRC
column gives sign-off's markers. Run 50 is the flow of commit b6267e0, signal routing from M2 with the cells
mirrored by their arm cuts, on release 1.1's netlist, and its whole sign-off without ``--record``; run 51 is the
ECO round at 709.2 ps on it, which changed nothing. Runs 52 to 54 are the second release run of release 1.1, of
commit 7bc5be2, whose base is byte for byte run 50: the base's whole sign-off (``SIGNOFF PASS``), the ECO round,
which changed nothing, and the revision's whole sign-off (``SIGNOFF OPEN``, frozen).
Records ``021-gated-branches-on-release-1.1.rst`` and ``022-frozen-check-retried.rst`` read the databases of runs
52 to 54 again, and add no rows.
Runs 55 to 57 are trial ECO rounds on the base of runs 52 to 54 with the aim raised to +20 and +35 ps, the third
at +20 ps with buffers alone on offer, to route resizes and buffers on the base with the pins inside the die; they
are not part of the release.
Runs 58 to 60 are the flow of the RTL and constraints of release 1.2 in the working tree, sign-off's slack on it
and the ECO round at 709.2 ps on that slack check's parasitics. Runs 61 to 63 are the release run of release 1.2,
of commit b9596e9, whose base is byte for byte run 58: the base's whole sign-off (``SIGNOFF PASS``), the ECO
round, which resized one cell, and the revision's whole sign-off (``SIGNOFF PASS``). The ECO rows give the round's
timer after the round, on sign-off's extraction.
Runs 64 to 66 are the flow of the RTL of release 1.3's mends in the working tree, sign-off's slack on it and the
ECO round at 709.2 ps on that check's parasitics; the own clock check failed on its slew. Runs 67 to 69 are the
same with the tree builder's 50 um bound. Runs 70 to 72 are the release run of release 1.3, of commit c7b8007,
whose base is byte for byte run 67: the base's whole sign-off (``SIGNOFF PASS``), the ECO round, which changed
nothing, and the revision's whole sign-off (``SIGNOFF OPEN``, frozen).
Runs 73 to 75 are the flow of the RTL of the picture-finish mend in the working tree, sign-off's slack on it and
the ECO round at 709.2 ps on that check's parasitics. Runs 76 to 78 are the release run of release 1.4, of commit
5922535, whose base is byte for byte run 73: the base's whole sign-off (``SIGNOFF PASS``), the ECO round, which
changed nothing, and the revision's whole sign-off (``SIGNOFF OPEN``, frozen).

``signoff.csv`` holds the main figures that the sign-off command's record check compares a run with. It is
written by that command (``signoff run signoff/mokolo_scl.toml --only design,bench,size,placement,routing,power,slack
--record``), and ``make signoff`` writes it again from each whole run. The committed file is the one that the
release run of release 1.4 (commit 5922535, runs 76 and 78) wrote, as written.
