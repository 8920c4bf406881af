Second release run of release 1.1
==================================

``make signoff`` ran once, without a stop or a step run again, in a fresh clone of commit 7bc5be2 with an empty
build folder (``build`` a plain folder inside the clone), from 23:14 to 02:02 (10,077 s), and exited 0 with ``3
passed, 0 failed``. Commit 7bc5be2 is the flow of commit b6267e0 (signal routing from M2, cells mirrored by their
arm cuts; record "V0 cuts under pin arms") with the pending rows of the two V0.M1.AUX.3 markers removed. CI
(``.ci/run`` in a fresh clone of commit 7ab0cd9, which changes only the integration notes), two more DRC draws of
run 50 and a route trial ran on the machine during the base's flow and sign-off, so the run's times are longer than
on an idle machine.

========================================== =========== ============================================================
step                                       time        result
========================================== =========== ============================================================
synthesis, flow to GDS, views              8 min       routed DEF byte for byte that of run 50 (sha256
                                                       12843875...); 0 router markers, setup +26.4 ps, hold
                                                       +9.7 ps on the flow's extraction
base's whole sign-off (``--record``)       74 min      ``SIGNOFF PASS mokolo_scl: 27 passed``
nine own checks                            2 min       9 passed, 0 pending, 0 failed
ECO round 1, count, SLVT, equivalence      2 min       no path under +3 ps; the round kept the base's layout;
                                                       0 instances; 19.4% SLVT; equal to the base
revision's views                           1 min       GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC
revision's whole sign-off (``--record``)   81 min      ``SIGNOFF OPEN mokolo_scl_eco: 27 passed; open:
                                                       frozen``
revision's clock check and layout gate     1 min       both passed; the gate's setup +0.3 ps at 709.2 ps on the
                                                       flow's own extraction
========================================== =========== ============================================================

The base
--------

``SIGNOFF PASS mokolo_scl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``.
The lock is not applicable in a clone outside the project's own folder; ``signoff lock`` passes in the working
tree. The deck, on 104 of the die's 520 windows, found no marker beyond the 15 rules that stock blocks break too
(96,583 such markers), and no V0.M1.AUX.3 marker. Two other draws of the same layout (``--only drc --seed 7`` and
``--seed 11``, 104 windows each) also passed, with no marker outside those rules.

========================== ============================== ==============================
figure                     release run of cb5b35c         this run
========================== ============================== ==============================
DRC                        2 markers (V0.M1.AUX.3)        none
setup, SS                  +32.1 ps                       +33.2 ps
output setup, SS           +77.6 ps                       +97.5 ps
hold, FF                   +9.7 ps                        +9.4 ps
power, TT, workload        128.8 mW                       131.5 mW
IR drop VDD / VSS          1.75% / 1.55%                  1.68% / 1.59%
clock slew at registers    32.7 ps                        23.7 ps
port skew, SS              10.0 ps                        8.7 ps
SLVT                       16.4% (18,182 of 111,150)      19.4% (21,734 of 112,059)
placed instances           120,969                        121,878
utilization                73.11%                         73.69%
========================== ============================== ==============================

The worst setup path runs from ``u_vweight/out_lane_valid[0]`` to ``u_psum/g_port[0].u_port/select_0[38]``, and
the worst hold path is a scan shift into ``u_hfilt/g_lane[0].select_window[49]``. Coverage is 98.7% of lines and
97.5% of branches, mutants 28 of 30 and 18 of 20 (the same survivors 9, 23, 96 and 109), gatesim 22 of 22, and
the bench's RTL runs took 40.5 s in all against the plan's 40 s, with CI and the DRC draws running beside them;
they took 36.2 s in the first release run. The record check wrote its figures to ``runs/signoff.csv``.

The layout has 909 more cells and 3,552 more SLVT cells than the first run's. Counted in the stage DEFs, the
tree step's repair added 4,667 cells against 3,757, and the global route step's repairs raised the SLVT cells
from 18,034 to 21,734, against 16,614 to 18,182, now that they estimate signal wires on M2 to M7. The paths
that took them were not traced.

The own checks, from the log: xcheck, reset-random, inside-bench (11 runs), scan-shift (16 chains, 29,606 flops),
slvt (19.4%), utilization (73.69%), clock-skew (slow clk skew 39.0 ps, gate means over 27.2 ps, behind gates
-0.8 ps from the free branches' mean, register file lead 63.9 ps least at SS and 35.6 ps at FF), equivalence
and layout-gate (495 pins with 739 shapes inside the die, setup +26.4 ps, hold +9.7 ps) passed.

The revision
------------

Round 1 timed the base at 709.2 ps on the base's sign-off parasitics with sign-off's port budgets: setup
+7.0 ps at slow, hold +9.4 ps at fast, no path under the aim of +3 ps. It kept the base's layout as its own, and
its checks passed: ``instance changes: PASS 0 of 121,878 placed instances touched (0.00%)``, SLVT 19.4%, and
``eco-equivalence: PASS round 1 against the base, scan held off``.

``SIGNOFF OPEN mokolo_scl_eco (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt,
levels, faults, record``. The frozen check stopped with ``frozen.start is the final layout itself``, as in the
first run, and its pending row (a 'tool:' row) holds it open. Everything else passed: setup +7.1 ps at SS
(``u_vweight/out_lane_valid[0]`` to ``u_psum/g_port[0].u_port/select_0[38]``), output setup +84.5 ps, hold
+9.4 ps at FF, in both modes; 134.2 mW at TT on the workload at 709.2 ps; IR drop 1.7149% VDD (12.0 mV) and
1.6164% VSS (11.3 mV); clock slew 23.7 ps at TT; port skew 8.7 ps at SS; the DRC on 104 windows with no marker
beyond a stock block's rules. The bench's runs took 46.8 s in all here, beside the other checks at four cores.

At 709.2 ps on the base's sign-off parasitics (``make -f checks/checks.mk timing-profile PERIOD=709.2``, run on the
release build after the run):

========================== =================== =================== ===================
figure                     release 1.0 base    first run (cb5b35c) this run
========================== =================== =================== ===================
worst slack, ``clk``       -22.5 ps            +2.6 ps             +7.0 ps
TNS, ``clk``               -482.4 ps           0                   0
failing endpoints          67                  0                   0
========================== =================== =================== ===================

The bench's time
----------------

The plan gives the testbench 40 s in all. The bench check sums its runs' times, which grow when the runs share the
machine with each other or with other checks: 40.5 s in the base's sign-off and 46.8 s in the revision's, each at four cores beside other checks. On
the idle machine after the run, ``signoff run signoff/mokolo_scl.toml --only bench`` summed 52.2 s at ``-j 4`` and
39.2 s at ``-j 1``. The bench is the one locked at release 1.0 and did not change.
