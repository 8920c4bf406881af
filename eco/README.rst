ECO revision
============

The 1.41 GHz revision of ``mokolo_scl`` (709.2 ps) is made by timing ECO rounds on the routed base. The RTL,
the netlist's logic, the outline, pins, macros, power grid and clock tree stay as the base has them. A round
changes the threshold or the drive of cells on the paths that miss, and adds a buffer where a long wire or a
wide net is the cause. The rounds together touch at most 4% of the base's placed instances (fill excluded, taps,
clock tree and macros included), and the SLVT share stays at or under 32% of the cells. Each round starts from the
database of the round before it, round 1 from the base's ``6_final.odb``, and writes its own folder, so the base
and its scripts stay as they are. The tools that run each step are listed in ``tools/README.rst``.

Running
-------

From the repository root, with ``BUILD_DIR`` at the base's build folder (default ``build/mokolo_scl``)::

   make eco-round-1
   make eco ECO_ROUNDS=2
   make eco-gds

The rounds write to ``ECO_DIR`` (default ``build/eco``), round N in ``round_N/``. ``make eco`` runs every round up
to ``ECO_ROUNDS``, the equivalence proof of each, the count of instances touched and the SLVT check of the last
round, and copies the last round's database, DEF, netlist and parasitics to ``ECO_DIR``; ``eco-gds`` merges its
GDS, and ``eco-signoff`` runs the whole sign-off of ``signoff/mokolo_scl_eco.toml`` on it. A round runs again when
the database it starts from, its scripts or the constraints change.

=================== ===================================================================================
target              what it does
=================== ===================================================================================
``eco-round-N``     round N, on round N-1's database (the base's for round 1)
``eco-count``       instances added, removed, resized and moved by each round and in all, against the bound
``eco-equivalence`` the round's netlist proved equal to the base's, scan held off
``eco-slvt``        the project's SLVT check on the round's DEF, at 32%
``eco-slack``       sign-off's extraction and slack of the round (``--only parasitics,slack``)
``eco``             all rounds and the checks above but the slack, and the revision's files
``eco-gds``         the revision's GDS
``eco-views``       the revision's hand-off views (netlist, SPEF, LEF, SDC of each mode at its period,
                    Liberty at the slow, typical and fast corners, GDS) in ``ECO_DIR/views``
``eco-signoff``     the whole sign-off of the revision
``eco-clock-skew``  the project's clock check on the revision's database
``eco-layout-gate`` the flow's final report of the revision's database at 709.2 ps and the layout gate on it,
                    against the revision's pending rows
=================== ===================================================================================

The checks take the last round unless ``ECO_ROUND`` names another. The constraints must take the revision's
period from ``SDC_CLK_PERIOD`` in functional use: a round stops at once when the clock read from ``ECO_SDC``
(default ``constraints/mokolo_scl.sdc``) has another period.

A round
-------

``round.py`` drives a round in four layout sessions and plans its edits between them:

1. The start is timed at 709.2 ps on the parasitics that sign-off extracts from it, with the port budgets that
   sign-off counts (see Port budgets below). For the base these are the parasitics of the sign-off run in
   ``ECO_BASE_SIGNOFF`` when that run read the same DEF, else the same extraction is run here (``extract.tcl``),
   as it is for every round.
2. ``paths.tcl`` writes the paths under the aim of +3 ps, up to ten an end (``paths.tsv``), with each driving
   stage's arc, wire, load, fanout and hold slack. Every other cell on them is tried in the timer in its other
   thresholds and drives and taken back (``trials.tsv``), and buffers are tried on nets of fanout 12 or more,
   before the loads off the path, and half way along wires of 15 ps or more (``buffers.tsv``). New nets have no
   extracted parasitics, so a buffer is timed on placement estimates before and after, and only the difference
   is taken.
3. ``plan.py`` chooses the edits greedily, each step the one that closes most of what the paths still lack. A
   change of threshold alone counts fully, since the cell keeps its place and wires, a resize or a buffer half,
   and a faster hold buffer 0.7 of its gain. Buffers are taken only when no change of a cell helps any more. An
   edit that leaves an output under 5 ps of hold slack, below its slack before, is not taken, and no edit takes
   the SLVT share over its cap or the revision over its bound.
4. ``round.tcl`` removes the fill, changes the cells that keep their footprint, opens an incremental global route,
   resizes and buffers, and takes back the latest edits where hold falls under 5 ps. Every unchanged cell is
   locked through legalization, so only the edited ones move. The nets of moved cells lose their wires, the
   changed nets are routed in detail, and a net whose pin the router cannot reach (DRT-1231) loses its wires too,
   up to three routes. Fill goes back in, and the round's database, DEF and netlist are written, then its own
   extraction. A route that leaves more router markers or wiring faults than the start had fails, and the driver
   plans again without the resizes and buffers on the faulty nets (``refused.txt``, which later rounds read).
   Where the faults lie only on nets that the round did not give the router, the next plan takes changes of
   threshold alone, which keep every wire: on the base of commit 9ee0c9d the route of 23 nets left 96 opens on
   port nets in two attempts. The third and last attempt always takes changes of threshold alone, since with the
   port budgets of sign-off the plans on the release base chose a resize again in each attempt. On release 1.0's
   base no resize or buffer routed clean by this script (record "ECO trial round at 1.41 GHz"). The cause, found
   in trials beside that release run (record "Release run of commit bf70d7e", route trials): the router left the
   nets of every resized cell without wire, and where it did route them, in the layout tool's own edit session, it
   took up the wires of port nets whose pins stood half outside the die and of bank 40's write mask nets and did
   not route them again. A round that copied every net's wires off the design before the route and gave them back
   to the nets that the route broke without being given them routed round 1's 7 resizes clean (branch
   ``trial/eco-session-route``, not in release 1.0); the resize of the walker's hold buffer still did not route.
   On release 1.1's base, with the pins inside the die and signal routing from M2, two trial rounds with a raised
   aim routed 5 and 20 resizes clean at the first attempt without that method, and sign-off's frozen and routing
   checks passed on the second (record "ECO trial rounds on release 1.1's base"). Their plans took no buffer; a
   third trial, offered buffers alone, routed its one buffer clean. On release 1.2's base round 1 resized one
   cell, which routed clean, and the revision's sign-off passed its frozen check at 8 of 8 items. On release
   1.3's base round 1 found no path under its aim (+6.0 ps at worst) and made no edit, and on release 1.4's base
   likewise (+10.1 ps at worst).
5. The round is extracted as sign-off extracts it and timed again (``timing.tcl``), and ``summary.txt`` gives
   the slack before and after, the instances touched and the SLVT share.

A start with no path under the aim needs no edit. The round then takes the start's database, DEF, netlist and
parasitics as its own, with the same timing before and after, and passes on the same bounds.

A round fails when hold at either corner is negative after it, when the revision has touched more than 4% of the
base's placed instances, or when the SLVT share is over 32%. Its database is then renamed
``6_final.failed.odb``, so that make runs it again.

==================== ===========================================================================================
file                 content
==================== ===========================================================================================
``before.txt``       setup and hold by corner, failing ends by path group, on the start's parasitics
``paths.tsv``        the paths under the aim, a row for each driving stage
``trials.tsv``       each cell on them in its other thresholds and drives: setup and hold before and after
``buffers.tsv``      each buffer tried: the loads it takes, setup on the path and off it, hold
``diagnosis.tsv``    the layout tool's own report of the failing paths, for reading
``plan.txt``         the edits chosen and the paths still short by the trials' gains
``edits.tcl``        the edits as ``round.tcl`` reads them
``edits.txt``        edits made and taken back, cells placed again, nets rerouted, router markers and faults
``6_final.*``        the round's database, DEF and netlist, and its own extraction (``6_final.spef``)
``signoff.spef``     the round's parasitics as sign-off extracts them, which the next round reads
``after.txt``        setup and hold on those parasitics; ``after_setup_slow.txt`` and ``after_hold_fast.txt``
                     give the worst paths
``summary.txt``      before and after, instances touched, SLVT share and the round's verdict
==================== ===========================================================================================

Port budgets
------------

The constraints count every port delay from the register whose clock arrival lies nearest the clock's mean, as
sign-off's helper picks it, and sign-off times one corner in a session. Its timer takes that register's arrival
on the side of the data, late for setup and early for hold, and gives no credit for the part of the tree that the
register shares with the path. The layout tool reads an output's reference pin as a capturing register instead,
early for setup and with that credit, and with both corners loaded the helper picks one register for both. On
the release revision the round read the core reset synchronizer's path to ``m_axi_wvalid`` at -12.8 ps, where
sign-off read it at +55.6 ps.

``read_design.tcl`` therefore sets the budgets again once the constraints are read. At each corner it takes the
register nearest the mean arrival of the clock's rising-edge registers, with slow's late arrival for setup and
fast's early arrival for hold:

=============== =================================================================================================
constraint      set again as
=============== =================================================================================================
output delay    counted from the clock's edge, less the arrival
input delay     from the same reference pin, moved by the arrival less the pin's own
path delay      where it ignores clock latency, once more for the outputs, with the arrival taken off its limit
=============== =================================================================================================

The layout tool must also time the inputs of a gate that carry one signal one by one, as sign-off's timer does.
The round's hook sets this (see the Tools document), since on the reset gate of ``m_axi_wvalid``'s paths the
difference was 5.7 ps. The round's slack at every port must then lie within 1 ps of sign-off's, at setup on SS
and at hold on FF. On the release revision, with sign-off's parasitics:

===================== ============ ============ =========== ==========
port                  check        round before round after sign-off
===================== ============ ============ =========== ==========
``m_axi_wvalid``      setup, SS    -12.82       47.12       46.67
``s_axis_tready``     setup, SS    -1.44        58.74       57.82
``m_axi_bvalid``      setup, SS    79.42        91.36       91.25
``ring_out_addr[10]`` hold, FF     42.51        48.75       48.74
``m_axi_awready``     hold, FF     21.69        22.37       22.05
===================== ============ ============ =========== ==========

The round's worst setup slack at slow went from -12.82 ps on 9 ends to -5.17 ps on 2, where sign-off read
-5.11 ps on 2. An output's setup at fast and its hold at slow are read against the other corner's arrival, and so
come out some 240 ps and 210 ps too high. Sign-off checks both itself, and read them at 175.1 ps and 106.7 ps at
the least on the release revision.

Settings
--------

====================== ======= ==================================================================================
variable               value   meaning
====================== ======= ==================================================================================
``ECO_PERIOD``         709.2   clk period of the revision, ps
``ECO_SETUP_MARGIN``   3       setup slack aimed at, ps; sign-off's timer read the base's port paths 2.3 ps worse
                               than the layout tool's
``ECO_HOLD_MARGIN``    5       hold slack an edit must leave, ps, the margin of the base's routed repair
``ECO_TOUCH_MAX``      4       instances touched in all, percent of the base's placed instances without fill
``ECO_SLVT_MAX``       32      SLVT cells, percent of the cells
``ECO_EDITS``          500     most edits in one round
``ECO_FANOUT``         12      fanout from which a net's loads off the path are tried behind a buffer
``ECO_WIRE_PS``        15      wire delay from which a buffer is tried half way, ps
``ECO_BUFFERS``                the buffers tried, ``BUFx4_ASAP7_75t_R`` and ``BUFx8_ASAP7_75t_R``
====================== ======= ==================================================================================

Checks
------

``instance_changes.py`` reads the base's DEF and each round's, without fill, and counts each instance once: added,
removed, resized (another master) or moved (same master, another place or orientation). It prints each round
and the total against the base, and exits with 1 when the total is over the bound or when a DEF holds another
number of components than it announces. The equivalence proof pairs registers by name, since a timing ECO keeps
every register. Sign-off's ``frozen`` check compares the revision with the base's DEF for logic, pins, outline,
clock tree and the layers V7 to M9, which carry no signal.
