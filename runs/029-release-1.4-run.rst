Release run of release 1.4
==========================

``make signoff`` ran once, without a stop or a step run again, in a fresh clone of commit 5922535 with an empty
build folder (``build`` a plain folder inside the clone), from 00:14 to 02:27 (2 h 12 min 59 s), and exited 0
with ``3 passed, 0 failed``. Commit 5922535 holds the picture-finish mend and its tests (record 028). Before it,
the flow ran on the same RTL and settings in the working tree (run 73), with sign-off's slack check on it (run
74) and an ECO round (run 75).

========================================== =========== ============================================================
step                                       time        result
========================================== =========== ============================================================
synthesis, flow to GDS, views              6 min       routed DEF byte for byte that of run 73; 0 router markers,
                                                       setup +29.1 ps, hold +9.8 ps on the flow's extraction
base's whole sign-off (``--record``)       62 min      ``SIGNOFF PASS mokolo_scl: 27 passed``
ten own checks                             2 min       10 passed, 0 pending, 0 failed
ECO round 1, count, SLVT, equivalence      0.5 min     no path under +3 ps; no edit; 0 instances; 21.9% SLVT;
                                                       equal to the base
revision's views                           1 min       GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC
revision's whole sign-off (``--record``)   61 min      ``SIGNOFF OPEN mokolo_scl_eco: 27 passed; open: frozen``
revision's clock check and layout gate     0.5 min     both passed; the gate's setup +3.0 ps at 709.2 ps on the
                                                       flow's own extraction
========================================== =========== ============================================================

The base
--------

``SIGNOFF PASS mokolo_scl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``.
The lock is not applicable in a clone outside the project's own folder; ``signoff lock`` passes in the working
tree. The deck, on 104 of the die's 520 windows, found no marker beyond the 16 rules that stock blocks break too
(94,636 such markers).

========================== ============================== ==============================
figure                     release 1.3 (run 70)           this run (run 76)
========================== ============================== ==============================
setup, SS                  +30.9 ps                       +36.1 ps
output setup, SS           +110.7 ps                      +97.5 ps
hold, FF                   +9.3 ps                        +9.7 ps
power, TT, workload        119.2 mW                       122.3 mW
IR drop VDD / VSS          1.62% / 1.59%                  1.63% / 1.75%
clock slew at registers    28.3 ps                        29.3 ps
clock slew, any clock pin  46.4 ps (own check, TT)        48.9 ps (own check, TT)
port skew, SS              22.4 ps                        11.1 ps (limit 36.8 ps)
SLVT                       21.7% (24,239 of 111,488)      21.9% (25,190 of 115,140)
synthesized cells          91,277                         91,231
placed instances           121,307                        124,959
utilization                71.28%                         71.93%
bench runs, time           12, 35.4 s                     12, 38.5 s
========================== ============================== ==============================

The worst setup path runs from ``u_out/u_address/product_low[0]`` to ``u_out/u_segments/g_entry[6].value[9]``
and the worst hold path is a scan shift from ``u_hfilt/g_lane[1].select_coef[14]`` to ``select_coef[78]``.
Coverage is 98.7% of lines and 97.5% of branches, mutants 28 of 30 and 18 of 20 (survivors 10, 23, 96 and 108,
the same four mutations as release 1.3's), and gatesim 24 of 24. The bench's 38.5 s lies under the design
description's 40 s, and in the revision's sign-off of the same run the same twelve runs took 37.9 s. A
bench-only check on the same machine earlier in the session had read 60.1 s (record 028), so the figure moves
by half with what else runs. The port skew at SS fell back from 22.4 to 11.1 ps on this layout.

The revision
------------

Round 1 found no path under its aim at 709.2 ps (+10.1 ps at worst on sign-off's parasitics of the base) and
left the base as it is. ``SIGNOFF OPEN mokolo_scl_eco (not signed off): 27 passed; open: frozen; not
applicable: lock, antenna, rebuilt, levels, faults, record``. The frozen check stopped with ``error run:
frozen.start is the final layout itself``, on its pending 'tool:' row, and the round's instance count (0 of
124,959) and equivalence proof against the base passed in its place. Every other check passed: setup +10.0 ps
at 709.2 ps at SS on the base's worst path, output setup +84.5 ps, hold +9.7 ps at FF, 124.6 mW and IR drop
1.66% and 1.79%.

Not checked
-----------

* The run's DRC draw covered 104 of 520 windows; no other draw was run on this layout.
* The revision is not signed off: its one open check is the frozen check's fault with a revision that is its
  own start, which signoff 1.6d still has.
* CI ran after the release run, in a clone of the commit that records it (see the README).
