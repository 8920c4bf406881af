Release run of release 1.2
==========================

``make signoff`` ran once, without a stop or a step run again, in a fresh clone of commit b9596e9 with an empty
build folder (``build`` a plain folder inside the clone), from 15:01 to 17:19 (8,282 s), and exited 0 with ``3
passed, 0 failed``. Commit b9596e9 holds the mends of record 024 and their tests, the own check ``reset-cone``
and an empty pending list. Before it, the flow ran on the same RTL and constraints in the working tree (run 58),
with sign-off's slack check on it (run 59) and an ECO round (run 60); they decided that the frozen row could go.

========================================== =========== ============================================================
step                                       time        result
========================================== =========== ============================================================
synthesis, flow to GDS, views              7 min       routed DEF byte for byte that of run 58; 0 router markers,
                                                       setup +26.9 ps, hold +9.6 ps on the flow's extraction
base's whole sign-off (``--record``)       64 min      ``SIGNOFF PASS mokolo_scl: 27 passed``
ten own checks                             2 min       10 passed, 0 pending, 0 failed
ECO round 1, count, SLVT, equivalence      2 min       two paths under +3 ps; one resize; 1 instance; 18.2% SLVT;
                                                       equal to the base
revision's views                           1 min       GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC
revision's whole sign-off (``--record``)   63 min      ``SIGNOFF PASS mokolo_scl_eco: 28 passed``
revision's clock check and layout gate     1 min       both passed; the gate's setup +0.9 ps at 709.2 ps on the
                                                       flow's own extraction
========================================== =========== ============================================================

The base
--------

``SIGNOFF PASS mokolo_scl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``.
The lock is not applicable in a clone outside the project's own folder; ``signoff lock`` passes in the working
tree. The deck, on 104 of the die's 520 windows, found no marker beyond the 15 rules that stock blocks break too
(91,355 such markers).

========================== ============================== ==============================
figure                     release 1.1 (run 52)           this run (run 61)
========================== ============================== ==============================
setup, SS                  +33.2 ps                       +23.6 ps
output setup, SS           +97.5 ps                       +90.6 ps
hold, FF                   +9.4 ps                        +9.4 ps
power, TT, workload        131.5 mW                       118.2 mW
IR drop VDD / VSS          1.68% / 1.59%                  1.57% / 1.62%
clock slew at registers    23.7 ps                        31.6 ps
port skew, SS              8.7 ps                         10.9 ps
SLVT                       19.4% (21,734 of 112,059)      18.2% (19,883 of 109,254)
placed instances           121,878                        119,073
utilization                73.69%                         72.18%
bench runs, time           11, 40.5 s                     12, 28.4 s
========================== ============================== ==============================

The worst setup path runs from ``u_psum/g_bank[42].u_bank/u_mem/rdata_out[55]`` to
``u_psum/g_port[1].u_port/read_2[55]``, a register file read whose timing is an estimate (typical view, twice
the derate), and the worst hold path is a scan shift into ``u_cmd_fifo/g_wr_pointer_sync[0].u_sync/stage1``.
Coverage is 98.7% of lines and 97.5% of branches, mutants 28 of 30 and 18 of 20 (survivors 9, 22, 96 and 108, the
same four mutants as release 1.1's 9, 23, 96 and 109 under this draw's numbers), and gatesim 24 of 24. The
bench's times are on this machine, which is quicker than the one of release 1.1's runs, so the two are not
comparable. The workload's power fell with 2,805 fewer cells; what else in the workload's activity moved was not
traced.

The revision
------------

Round 1 found two paths under its aim at 709.2 ps, -1.49 ps at worst on sign-off's parasitics of the base, and
resized one cell, which routed at the first attempt. The round's timer read +9.73 ps after it on the same
extraction and +0.97 ps on its own. ``SIGNOFF PASS mokolo_scl_eco: 28 passed; not applicable: lock, antenna,
rebuilt, levels, faults, record``, with the frozen check at 8 of 8 items (cells_resized 1, nothing added, moved
or routed again), setup +8.7 ps at SS, output setup +77.5 ps, hold +9.4 ps at FF, 120.4 mW and IR drop 1.60%
and 1.65%.

========================================== ==================================================================
figure                                     round 1
========================================== ==================================================================
paths under +3 ps                          2
edits                                      1 resize
instances touched                          1 of 119,073 (0.00%), at most 4,762
SLVT                                       19,884 of 109,254 cells (18.20%)
setup WNS at 709.2 ps, before / after      -1.49 / +9.73 ps (round's timer, sign-off's extraction)
sign-off's setup at 709.2 ps               +8.7 ps
========================================== ==================================================================

Not checked
-----------

* The run's DRC draw covered 104 of 520 windows; no other draw was run on this layout.
* CI ran after the release run, in a clone of the commit that records it (see the README).
