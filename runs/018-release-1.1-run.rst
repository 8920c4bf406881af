Release run of commit cb5b35c
=============================

``make signoff`` ran once, without a stop or a step run again, in a fresh clone of commit cb5b35c with an empty
build folder (``build`` a plain folder inside the clone), from 18:35 to 21:02 (8,848 s), and exited 2 with
``1 passed, 2 failed``. A first start of the same run, from a clone of commit 6e7f15e (the same build files), stopped at
global routing when the machine's disk filled (``ODB-0172 ... No space left on device``), and was not counted;
the build folders of earlier trials were removed before this run.

========================================== =========== ============================================================
step                                       time        result
========================================== =========== ============================================================
synthesis, flow to GDS, views              17 min      routed DEF byte for byte that of run 44 (sha256 ea0c87d0...);
                                                       0 router markers, setup +26.5 ps, hold +10.0 ps on the
                                                       flow's extraction
base's whole sign-off (``--record``)       62 min      ``SIGNOFF FAIL mokolo_scl: 26 passed; failed: drc``
nine own checks                            2 min       9 passed, 0 pending, 0 failed
ECO round 1, count, SLVT, equivalence      1 min       no path under +3 ps; the round kept the base's layout;
                                                       0 instances; 16.4% SLVT; equal to the base
revision's views                           1 min       GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC
revision's whole sign-off (``--record``)   64 min      ``SIGNOFF FAIL mokolo_scl_eco: 26 passed; failed: frozen,
                                                       drc``
revision's clock check and layout gate     not run     make stopped at the sign-off's failure; run by hand on
                                                       the run's build right after, both passed
========================================== =========== ============================================================

The base
--------

``SIGNOFF FAIL mokolo_scl (not signed off): 26 passed; failed: drc; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``. The deck, on 104 of the die's 520 windows, found ``rule/V0.M1.AUX.3: 2 of 'V0
must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (29.78, 61.97) in
mokolo_scl, (221.59, 66.02) in mokolo_scl; stock blocks have none``. Each marker sits 0.081 um from the edge of
an AO21x1 cell (``u_tile_in/_5875_``, FS, and ``u_out/u_response/_615_``, FN) whose V0 cut under an input pin's M1
arm lies on an M1 track, the fault that the flow already avoids for OR2x2, OR2x4 and BUFx4f by mirroring such
cells before routing. In this layout 735 of the 1,445 AO21x1 cells have that cut on a track. Mirroring them too
(1,797 cells mirrored against 1,062) and routing the same global routes again left 2 cut spacing markers of the
router in bank 18's channel, so that change is not in the flow. Sign-off's DRC of that trial layout
(``signoff run ... --only drc``, the same 104 windows) no longer found the two AO21x1 markers, but found one in an
OAI22x1 cell, ``rule/V0.M1.AUX.3: 1 of ... at (105.65, 140.81)``, 0.081 um from the edge of
``u_vweight/_08788_`` (FS): more cells than the flow mirrors carry the cut, and the deck sees a fifth of the die.

Every other check passed. Setup +32.1 ps at SS (``u_psum/g_bank[4]`` to ``u_psum/g_port[3].u_port/read_2[60]``),
output setup +77.6 ps, hold +9.7 ps at FF, in both modes; 128.8 mW at TT on the workload; IR drop 1.7454% VDD
(12.2 mV) and 1.5496% VSS (10.8 mV); clock slew 32.7 ps at TT; port skew 10.0 ps at SS; die 49,951 um2; routing,
LVS, electrical, equivalence, RTL (307 of 96,190 compare points on 20,000 random cycles, noted), coverage,
mutants and gatesim (22 of 22) pass. The bench's RTL simulation took 36.2 s. The record check wrote its 16
figures to ``runs/signoff.csv``.

At 709.2 ps on the same parasitics (``make -f checks/checks.mk timing-profile PERIOD=709.2``):

========================== =================== ===================
figure                     release 1.0 base    release 1.1 base
========================== =================== ===================
worst slack, ``clk``       -22.5 ps            +2.6 ps
TNS, ``clk``               -482.4 ps           0
failing endpoints          67                  0
instances on failing paths 769                 0
========================== =================== ===================

The own checks, from the log: xcheck, reset-random, inside-bench (11 runs), scan-shift (16 chains, 29,606
flops), slvt (16.4%, 18,182 of 111,150 cells), utilization (73.11%), clock-skew (slow clk skew 34.4 ps, gate
means over 28.4 ps, behind gates -4.3 ps from the free branches' mean, register file lead 53.0 ps least at SS
and 32.2 ps at FF), equivalence and layout-gate (495 pins with 739 shapes inside the die, setup +26.5 ps, hold
+10.0 ps) passed.

The revision
------------

Round 1 timed the base at 709.2 ps on the base's sign-off parasitics with sign-off's port budgets: setup
+6.11 ps at slow, hold +9.74 ps at fast, no path under the aim of +3 ps. It kept the base's layout as its own,
and its checks passed: ``instance changes: PASS 0 of 120,969 placed instances touched (0.00%)``, SLVT 16.4%, and
``eco-equivalence: PASS round 1 against the base, scan held off``.

``SIGNOFF FAIL mokolo_scl_eco (not signed off): 26 passed; failed: frozen, drc; not applicable: lock, antenna,
rebuilt, levels, faults, record``. The frozen check stopped with ``frozen.start is the final layout itself``: the
base's DEF that ``[frozen]`` names and the revision's DEF are the same file's copies. The DRC found the base's two
markers. Everything else passed: setup +6.0 ps at SS (``u_psum/g_bank[4]`` to
``u_psum/g_port[3].u_port/read_2[60]``), output setup +64.6 ps, hold +9.7 ps at FF, in both modes; 131.4 mW at TT
on the workload at 709.2 ps; IR drop 1.782% VDD (12.5 mV) and 1.5804% VSS (11.1 mV); port skew 10.0 ps against
35.5 ps; goals with ``period_ns`` 0.7092.

The project's profile (``timing-profile``) read the same layout at +2.6 ps, 3.4 ps below sign-off; it times the
inputs of a gate that carry one signal as switching together, which the round's hook turns off.

``make`` stopped at the revision's sign-off, so the revision's clock check and layout gate did not run in the
release run. Run by hand on its build right after (``make eco-clock-skew eco-layout-gate``, 30 s), both passed:
the clock figures are the base's, and the gate read ``495 pins with 739 shapes inside the die; setup +0.4 ps, hold
+10.0 ps`` at 709.2 ps on the flow's own extraction.
