First release run
=================

The release's figures come from a later single run of commit bf70d7e (``014-release-run.rst``), with the same
routed DEF and the same sign-off figures save the bench's time (43 s there); this record keeps the first run, whose
revision step was run again.

``make signoff`` ran once in a fresh clone of commit 9ee0c9d, with an empty build folder: synthesis, the flow to
GDS and the views (26 minutes), ``signoff run signoff/mokolo_scl.toml -j 4 --out build/signoff/full --record``
(69 minutes), the nine own checks, then the revision's ECO round. The routed DEF of that build is byte for byte
the one of run 33 (sha256 1eb13c0c...), which the flow had made in another folder from the same files.

The base: ``SIGNOFF PASS``
--------------------------

``SIGNOFF PASS mokolo_scl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``.
Lock is not applicable in a clone that has no locked limits beside it; CI runs that check. The record check
wrote its 16 figures to ``runs/signoff.csv``, which is committed as the run wrote it.

=============== ======== =====================================================================================
check           result   figures and lines from the report
=============== ======== =====================================================================================
bench           pass     11 of 11 runs, ``sb_cycles`` 1,521.8, lanes 2; "the runs took 41 s in all; over 40 s
                         makes gatesim and mutants slow"
coverage        pass     lines 98.7% (1,404 of 1,422), branches 97.5% (546 of 560)
mutants         pass     28 of 30 and 18 of 20 caught; survivors 9 and 23 (all), 96 and 109 (control)
gatesim         pass     22 of 22
equiv, rtl      pass     compared with ``scan_en`` and ``scan_mode`` at 0; rtl: "307 of 96190 compare points
                         rest on 20000 random cycles"
size            pass     92,603 synthesized cells
routing         pass     0 of 116,059 signal nets open, 0 shorts, 0 violations, wire length 1.43 m; "nets with a
                         non-default rule were held to the LEF's spacing, not to that rule's"
drc             pass     258 rules, 104 of the die's 520 windows; 95,216 markers in the 18 rules that stock
                         blocks break too are not judged
lvs             pass     0 of 116,061 nets open, 0 shorts (register files as black boxes)
power           pass     ``121.8 mW on the run test=workload, mode func, corner TT``, 75.8 mW of it in the
                         register files
ir              pass     ``drop/VDD 1.6966 % (at most 3), 11.9 mV``, ``drop/VSS 1.5359 % (at most 3), 10.8 mV``
slack           pass     setup +3.8 ps at SS (bank 42 to a read register of update port 2), hold +9.4 ps at FF
                         (a shift path in update port 3), both modes; output setup +52.6 ps at SS
clocks          pass     ``slew/func/TT 28.084 ps (at most 60)``, port skew 24.5 ps at SS against 36.8 ps
electrical      pass     0 pins over slew or capacitance at any corner; every port buffered
goals           pass     ``die_area_um2 49951 (at most 49951)``, ``bench_sb_cycles 1521.8 (at most 1536)``
=============== ======== =====================================================================================

The own checks, all nine, passed (``checks/README.rst``, Results): least fast register file lead 33.8 ps,
worst clock network pin slew 59.5 ps at TT, SLVT 17.8%, utilization 72.71% reported, no wiring fault.

=========================== ================== ==================
figure                      run 011            release
=========================== ================== ==================
outline                     49,961 um2         49,951 um2
setup SS, hold FF           +7.4 ps, +10.0 ps  +3.8 ps, +9.4 ps
power (TT)                  120.5 mW           121.8 mW
IR drop VDD, VSS            1.65%, 1.71%       1.70%, 1.54%
DRC markers judged          1                  0
least fast lead (own)       29.2 ps            33.8 ps
worst clock pin slew TT     88.8 ps            59.5 ps
placed standard cells       110,950            111,401
=========================== ================== ==================

The revision
------------

The ECO round of the release run failed: its plan of 84 threshold changes and 7 resizes left the nets of 7
resized or rebuffered cells unfinished, and the plan without them left 96 opens on port nets (``s_axis_tdata``,
``m_axi_wdata``, ``ring_in_addr``, ``clk`` and more) that the round had not given the router, beside its 23
rerouted nets. The driver stopped there, since no edited cell was named. It now plans a third time with changes
of threshold alone when a route breaks nets that it was not given (commit 5510155), and ``make signoff-eco``
ran again in the same clone at that commit. The flow's files are the same there, so the base was not built
again; the round read the base's own database and sign-off parasitics.

Round 1 of the release
~~~~~~~~~~~~~~~~~~~~~~

The paths it set out to fix: the base at 709.2 ps on sign-off's parasitics, 69 failing ends of ``clk`` by the
round's timer (67 by the timing profile), WNS -22.5 ps, TNS -495.4 ps, and 424 paths under the aim of +3 ps. The
worst endpoints are update port read registers fed by the banks, the vertical filter's walker registers and the
tile input's plane position registers (``make -f checks/checks.mk timing-profile PERIOD=709.2``). It changed the
threshold of 87 cells (in the horizontal and vertical filters, the tile input's position logic, update port 3
and hold buffers on those paths; the first plan also had 7 resizes, which did not route) and nothing else: 87 of
121,186 placed instances touched (0.07%), none added, removed or moved.

============================== ============ ============
figure                         base         round 1
============================== ============ ============
setup WNS SS (round's timer)   -22.5 ps     -12.8 ps
setup TNS SS (round's timer)   -495.4 ps    -24.7 ps
failing ends (round's timer)   69           9
hold WNS FF                    +9.4 ps      +9.4 ps
SLVT share                     17.8%        17.9%
IR drop VDD, VSS               1.70%, 1.54% 1.73%, 1.56% at 709.2 ps
============================== ============ ============

Its whole sign-off (``signoff run signoff/mokolo_scl_eco.toml ... --record``, 68 minutes):
``SIGNOFF OPEN mokolo_scl_eco (not signed off): 27 passed; open: slack``. Slack at SS: ``setup/func/SS
-0.005114 ns ... u_regs/working_v_step_n[0]$_DFF_P_/QN to u_vweight/g_walker[1].held[20]$_DFFE_PP_/D; 2 of 67660
endpoints miss, by 0.005313 ns in all``, with output setup +46.7 ps (``rst_n`` to ``m_axi_wvalid``); hold +9.4 ps
at FF. Frozen logic, pins, outline, clock tree and V7 to M9: 0 changes each. Power 124.1 mW at 709.2 ps, IR drop
1.73% and 1.56%, routing, DRC, LVS, clocks and the goals (period 0.7092 ns, die 49,951 um2) pass. Its own checks:
instance count, SLVT (17.9%) and the equivalence of the round against the base passed in the run; the clock
check was run by hand on the revision's database in the same clone and passed with the base's figures (the tree
is the base's); the layout gate reads the flow's final reports, which the round does not write, and the round's
own check of the route found no router marker and no wiring fault.

The round's timer and sign-off disagree on the outputs: the round reads ``m_axi_wvalid`` 12.8 ps short, sign-off
46.7 ps over, since the round's constraints take the port budgets from one register's clock arrival and
sign-off from the tree's mean. Sign-off's two failing endpoints read -5.3 ps in the round's timer too.

Tried after the run, none kept (figures from the round's own summary):

* the same round with the base's 974 non-default rules and 442 dont-touch marks lifted for the session: the same
  two failed routes, then threshold changes alone with the same result, so neither the clock spacing rule nor the
  port buffers' marks are the cause of the broken nets;
* a second round of threshold changes on round 1: 2 more changes, failing ends 9 to 3 by the round's timer, and
  the walker endpoint still at -5.3 ps, so it was not added.
