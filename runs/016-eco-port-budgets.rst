ECO round port budgets
======================

In the release run the ECO round read the path from the core reset synchronizer to ``m_axi_wvalid`` at
-12.8 ps at 709.2 ps, where sign-off read +46.7 ps on the same layout and parasitics. Rounds therefore spent edits
on port paths that sign-off passes, and its plans went on choosing them.

The same revision database was timed both ways, the round's scripts against a one-corner session that gives
sign-off's ``sta.tsv``. Of the 68.4 ps on that path:

============================================================================================= ==========
cause                                                                                         ps
============================================================================================= ==========
the layout tool reads an output's reference pin as a capturing register (early arrival and    61.4
credit for the shared tree, 467.07 + 14.06 ps), sign-off its late arrival (542.57 ps)
the layout tool times the inputs of a gate that carry one signal as switching together, the   5.9
sign-off timer one at a time (47.40 against 41.70 ps on the reset gate ``_09507_``)
with both corners loaded, sign-off's helper picks one register for both                       1.4
delay calculation                                                                             0.5
============================================================================================= ==========

The order of parasitics and constraints, the derates and ``scan_en`` made no difference. The round now sets the
port budgets again after the constraints are read, from the register nearest the mean arrival at each corner
(setup from slow's late arrival, hold from fast's early one), and its hook has the layout tool time gate inputs
one by one.

===================== ============ ============ =========== ==========
port                  check        round before round after sign-off
===================== ============ ============ =========== ==========
``m_axi_wvalid``      setup, SS    -12.82       47.12       46.67
``s_axis_tready``     setup, SS    -1.44        58.74       57.82
``m_axi_bvalid``      setup, SS    79.42        91.36       91.25
``ring_out_addr[10]`` hold, FF     42.51        48.75       48.74
``m_axi_awready``     hold, FF     21.69        22.37       22.05
===================== ============ ============ =========== ==========

Every one of the 210 outputs and 160 timed inputs reads within 0.92 ps of sign-off at SS setup and 0.42 ps at FF
hold, where before only 7 outputs did. The round's worst setup at slow became -5.17 ps on 2 ends, against
sign-off's -5.11 ps on 2.

With sign-off's budgets the plans on the release base no longer spend edits on ports, and they chose resizes.
Round 1 then failed in all three attempts, each with a new resize whose nets the route could not finish (three
cells first, then the walker's hold buffers ``hold23107`` and ``hold23108``). The last attempt now takes changes
of threshold alone, as the release run's third plan did. Run again on the release base so, round 1 passed at its
third attempt with 76 threshold changes, -5.17 ps on 2 ends by sign-off's budgets (-22.48 ps on 59 before). The same round with the trial route of the release run
record (every net's wires copied before the route and given back to the nets that it broke) passed at the first
attempt, 70 threshold changes and 3 resizes routed clean, -5.05 ps on 2 ends; that method is not in the flow.

Not checked: the TT corner, rounds after round 1, and the round's own extraction (``own.txt``), which is still
timed against the start's budgets. An output's setup at FF and its hold at SS are read against the other
corner's arrival in the round, some 240 and 210 ps too high; sign-off checks both itself.
