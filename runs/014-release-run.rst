Release run of commit bf70d7e
=============================

``make signoff`` ran once, without a stop or a step run again, in a fresh clone of commit bf70d7e with an empty
build folder (``build`` a plain folder inside the clone), from 10:03 to 12:43 (9,605 s), and exited 0 with
``3 passed, 0 failed``:

========================================== =========== ============================================================
step                                       time        result
========================================== =========== ============================================================
synthesis, flow to GDS, views              9 min       routed DEF byte for byte that of the first release run
                                                       (``013-release.rst``, sha256 1eb13c0c...); Liberty views
                                                       written at the slow, typical and fast corners, one corner a
                                                       session
base's whole sign-off (``--record``)       71 min      ``SIGNOFF PASS mokolo_scl: 27 passed``
nine own checks                            2 min       9 passed, 0 pending, 0 failed
ECO round 1, count, SLVT, equivalence      5 min       round PASS; 87 instances; 17.9% SLVT; equal to the base
revision's views                           1 min       GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC
revision's whole sign-off (``--record``)   71 min      ``SIGNOFF OPEN mokolo_scl_eco: 27 passed; open: slack``
revision's clock check                     1 min       PASS, the base's figures (the tree is the base's)
========================================== =========== ============================================================

It is runs 37 to 39 of ``runs/README.rst``. The commits after bf70d7e change only documents (this record, the
README files and the table of runs); no file that the build or sign-off reads.

The base
--------

``SIGNOFF PASS mokolo_scl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``.
Every figure is the first release run's, save the bench's time: "the runs took 43 s in all; over 40 s makes
gatesim and mutants slow" (41 s there). From the report: setup +3.8 ps at SS (``u_psum/g_bank[42]`` to
``u_psum/g_port[2].u_port/read_2[3]``), output setup +52.6 ps, hold +9.4 ps at FF, both modes; 121.8 mW at TT
on the workload; IR drop 1.6966% VDD (11.9 mV) and 1.5359% VSS (10.8 mV); clock slew 28.084 ps at TT; die
49,951 um2; routing, DRC (104 of 520 windows, 95,216 markers in the 18 rules that stock blocks break too, not
judged), LVS, electrical, equivalence, coverage (98.7%, 97.5%), mutants (28 of 30, 18 of 20) and gatesim (22 of
22) pass. The record check wrote its 16 figures to ``runs/signoff.csv``; the file came out the same as committed.

The own checks, from the log: xcheck, reset-random, inside-bench (11 runs), scan-shift (16 chains, 29,606
flops), slvt (17.8%, 19,867 of 111,401 cells), utilization (72.71%), clock-skew (slow clk skew 37.6 ps, register
file lead 55.8 ps least at SS, 33.8 ps at FF), equivalence (routed netlist against the RTL, scan held off) and
layout-gate (setup +0.8 ps, hold +9.8 ps on the flow's own extraction) passed.

The revision
------------

Round 1 planned twice, as in the first release run: the plan of 84 threshold changes and 7 resizes left the nets
of its 7 resized cells unfinished; the plan without them broke nets that it had not given the router; the third
plan, threshold changes alone, passed: 87 cells changed, none added, removed or moved (87 of 121,186, 0.07%).

============================== ============ ============
figure                         base         round 1
============================== ============ ============
setup WNS SS (round's timer)   -22.5 ps     -12.8 ps
setup TNS SS (round's timer)   -495.4 ps    -24.7 ps
failing ends (round's timer)   69           9
hold WNS FF                    +9.4 ps      +9.4 ps
SLVT share                     17.8%        17.9%
============================== ============ ============

``SIGNOFF OPEN mokolo_scl_eco (not signed off): 27 passed; open: slack; not applicable: lock, antenna, rebuilt,
levels, faults, record``. Slack: ``setup/func/SS -0.005114 ns ... u_regs/working_v_step_n[0]$_DFF_P_/QN to
u_vweight/g_walker[1].held[20]$_DFFE_PP_/D; 2 of 67660 endpoints miss, by 0.005313 ns in all``; the other
endpoint is ``u_hfilt/g_lane[0].result_value[0]`` at -0.2 ps. Output setup +46.7 ps (``rst_n`` to
``m_axi_wvalid``), hold +9.4 ps at FF. Frozen logic, pins, outline, clock tree, V7, M8, V8 and M9: 0 changes
each; sign-off counts 87 cells resized and no net rerouted. 124.1 mW at 709.2 ps; IR drop 1.7297% VDD (12.1 mV)
and 1.5609% VSS (10.9 mV); goals, with ``period_ns`` 0.7092, pass. All figures equal the first release run's
revision, and the bench took 43 s here too. The revision's own checks (instance count, SLVT, equivalence
against the base, clock check) passed in the run; the layout gate runs on the base only, since it reads the
flow's final reports, which a round does not write.

The walker path has 34 stages, all SLVT cells, behind a launch through ``u_regs/u_working_gate`` and a capture
through ``u_vweight/g_walker[1].u_current_gate``: at SS the launching clock pin sees the edge at 540.8 ps and the
capturing one at 467.3 ps (1,176.5 less the period), so the frozen tree costs the path 73.5 ps, 46.4 ps after the
27.1 ps of reconvergence pessimism given back. Its wires add under 1 ps a stage, no net on it has a fanout over
4, and its last cell is the hold buffer ``hold24960`` (27 ps at SS). The second endpoint's path still has LVT
cells on it.

Route trials for the revision
-----------------------------

Run by hand beside the release run, on its base (the same routed DEF) and the first release run's sign-off
parasitics, with the round's layout script and edits written by hand. None is in release 1.0; the scripts of the
last ones are on branch ``trial/eco-session-route`` (commits fe7e704 and bc19391).

=== ================================================ ============================================================
#   what was routed                                  result (router markers, wiring faults after the round)
=== ================================================ ============================================================
a   4 resizes on the walker path (``_12949_``,       0 markers, 15 faults: 15 of the 17 rerouted nets left with
    ``_12674_``, ``_09833_`` AO32x1 to AO32x2,       no wire, "more nets than tracks" at the resized cells'
    ``_12948_`` AO221x1 to AO221x2), the release's   pins
    round script
b   as a, the open nets routed again                 the same 15 faults
d   as a, with every net of a cell within 1 um of    34 opens, then a database error in the next pass
    a fault routed again (462 nets)
f   one resize, the walker's hold buffer             2 faults, its two nets without wire; the same with router
    ``hold24960`` BUFx4 to BUFx4f (SLVT), on         seeds 2 and 3, with wires let off the tracks, and with the
    round 1                                          16 nets that have M1 or M2 wire within 0.25 um of the
                                                     opens routed again (16 opens)
g   two hold buffers near the west edge, BUFx2 to    4 faults: all four nets of the resized cells left open
    BUFx4 and BUFx3
c   as a, in the layout tool's own edit session      the 17 nets of the resized cells routed; 14 port nets at
    (its command places and routes edits)            the die's edge (``m_axi_wdata``, ``scan_in``, ``scan_out``,
                                                     ``ring_out_data``) left open and ``clk`` and ``ring_clk``
                                                     pulled off their pins: 1 marker, 16 faults
n   as c, every net's start wires copied off the     0 markers, 0 faults; 34 nets given their wires back
    design first, and given back to each net that
    the route broke or marked without being given it
q   as n, with the plan of round 1 of the release    0 markers, 0 faults; 100 nets given their wires back in
    (84 threshold changes and 7 resizes, the plan    seven passes
    that had failed in the release run)
=== ================================================ ============================================================

The port pins stand half outside the die (the die ends at x = 254.124 um, where the M4 pins of the east edge are
centred), and the router, once it takes such a wire up, does not find its way back into the pin; the same held
for the write mask nets of bank 40, which the flow routes first. With q's script the round ran from start to end
on the release base (``eco/round.py``, round 1, 7 minutes): 91 edits, setup WNS -22.5 to -6.8 ps, TNS -495.4 to
-41.8 ps and failing ends 69 to 14 on sign-off's extraction by the round's timer, hold +9.4 ps at FF, SLVT 17.89%,
91 instances touched. Its 7 resizes lie on output port paths, which the round's timer reads tighter than sign-off
(its port budgets count from one register's clock arrival, sign-off's from the tree's mean; in the revision
``m_axi_wvalid`` reads -12.8 ps there and +46.7 ps in sign-off), and the walker endpoint stayed at -5.2 ps. Round
2 on it planned 21 threshold changes and 2 resizes, among them ``hold24960`` to BUFx6f (+5.8 ps by its trial);
its two nets stayed open through 12 passes of routing again, and the run was stopped there. Set 1.1 um north
or 1.6 um west of its place before the route (two more trials on round 1 of the release run), the resized buffer
still left both nets open, at its own output pin and at the Y pin of ``u_vweight/_12949_`` that drives it. The walker's pins
lie where the wiring is densest (M2 wires on most of the 36 nm tracks within 0.3 um of them), and no edit that
moves or widens a cell there has routed. Taking ``hold24960`` out (its loads joined to its driver's net) routed
clean in a trial, but removing a cell is not among the edits the revision allows (resizes, threshold changes,
buffers added or moved), so it was not timed or taken further. No whole sign-off was run on a trial's layout.
