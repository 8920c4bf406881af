V0 cuts under pin arms
======================

Release 1.1's run of commit cb5b35c failed sign-off's DRC on two markers of the kit's rule V0.M1.AUX.3 ("V0
must exactly be the same width as M1 along the direction perpendicular to the M1 length"), both in AO21x1 cells,
and a trial with AO21x1 mirrored too found the rule broken at an OAI22x1 (run record "Release run of commit
cb5b35c"). This record finds the cause in the routed DEFs and gives the flow's cure (commit b6267e0) and its
first layout (run 50).

Cause
-----

The cells' abstracts carry their pins' M1 but no V0 cut. The deck passes a V0 cut only where some edge of it
lies on an edge of its M1, so M1 that encloses the cut on every side breaks the rule. Both kinds of marker were
router M1 on the pin's own net:

=============================================== ================================================================
marker                                          router M1 at the cut (routed DEF)
=============================================== ================================================================
(29.78, 61.97), ``u_tile_in/_5875_``, AO21x1    a wire on the track x = 29.781 um from y 61.947 to 61.983 um,
FS at (29.700, 61.830), release run             across the 18 nm high horizontal arm of pin A1 (y 61.956 to
                                                61.974) right over its cut at x 0.081 um from the cell's edge
(105.65, 140.81), ``u_vweight/_08788_``,        wires on both tracks beside the 18 nm wide vertical strip of pin
OAI22x1 FS at (105.354, 140.670), AO21x1 trial  A2 (x 105.633 and 105.669 um, from y 140.742 and 140.787 to
                                                140.823), which abut the strip on both sides at its cut at x
                                                0.297 um, off the M1 tracks
=============================================== ================================================================

Mirroring the cells whose arm cut lies on a track answers the first kind only for the cells mirrored, and the
second kind not at all, since in every cell half the vertical pin strips lie between two tracks. The router drew
little M1: 2,441 um in 23,116 pieces on release 1.1's layout, against 180,000 um of M2 on run 50's.

Cure (commit b6267e0)
---------------------

* Signal routing starts at M2 (``SIGNAL_LAYERS = M2-M7``), and global routing no longer counts M1's capacity.
  The router then reaches M1 only through V1 landings on the pins, whose M1 is as wide as a vertical strip, so
  the second kind cannot arise.
* A V1 landing over a horizontal arm's cut, exactly on it, still encloses the cut (its M1 is 18 x 22 nm on an 18
  nm arm). ``flow/arm_cuts.py`` reads the kit's cell layouts and abstracts at build time and lists every cut under
  a horizontal arm of a signal pin: 2,895 cuts in 636 cells. Before detailed routing, every cell whose mirror
  image puts fewer of them on an M1 track is mirrored in place. This takes the place of the former list of OR2x2,
  OR2x4 and BUFx4f.

Run 50
------

The flow of commit b6267e0 from the synthesized netlist and floorplan of release 1.1's run (the same netlist),
placement to GDS and views in 6 minutes at 8 layout threads:

* global routing: overflow over the adjusted capacity on 3,642 gcell edges and 5,824 tracks, against 4,505 edges
  and 6,136 tracks on release 1.1's layout; setup +17.0 ps and hold +10.0 ps at 735.3 ps on global routes,
  against -13.5 ps and +10.0 ps;
* detailed routing: 3,360 cells mirrored, and 15,206 cuts under arms left on a track, almost all the SE pin's cut
  of the scan flops, which lies on a track at every other site in either orientation; 0 router markers, no M1
  wire; setup +26.4 ps and hold +9.7 ps on the flow's extraction;
* a scan of the routed DEF for V1 landings exactly over an arm's cut, run by hand and not kept in the repository,
  found none, as on release 1.1's layout, whose markers came from M1 wires.

The router's first seed, which had left 7 markers at a northern bank's corner when signal routing started at M1
(run record "Base for the 1.41 GHz revision"), routed run 50's global routes with 0 markers and setup +27.7 ps
(``ROUTE_SEED=1``, 4 layout threads, the same global routes byte for byte). The flow keeps the second seed.

The nine own checks passed (``make -f checks/checks.mk checks BUILD_DIR=build/m2``): SLVT 19.4% (21,734 of
112,059 cells; release 1.1 16.4%), utilization 73.69%, clock skew 39.0 ps at SS, gate means over 27.2 ps,
register file lead 63.9 ps least at SS and 35.6 ps at FF, layout gate setup +26.4 ps and hold +9.7 ps.

The base's whole sign-off without ``--record`` (``signoff run signoff/mokolo_scl.toml -D layout=build/m2 -j 6``,
49 minutes) ended ``SIGNOFF FAIL mokolo_scl (not signed off): 27 passed; failed: drc, record``. The deck, on 104 of
the die's 520 windows, found no V0.M1.AUX.3 marker and no class beyond a stock block's; the DRC failed only
because the pending row for the two markers had nothing under it (``nothing fails under the pending row
mokolo_scl:drc: remove the row``). The record check compared the run's power, 131.5 mW, with the 128.82 mW that
release 1.1's run had recorded (2% allowed). Setup +33.2 ps at SS and hold +9.4 ps at FF; LVS, routing, IR drop,
power and every other check passed.

The revision
------------

ECO round 1 on run 50 at 709.2 ps, on sign-off's extraction of run 50 with sign-off's port budgets, read setup
+7.0 ps at SS and hold +9.4 ps at FF, found no path under its aim of +3 ps and kept run 50's layout (0 of 121,878
placed instances changed). The frozen check, run again with signoff 1.6d on release 1.1's revision
(``--only frozen``), still stops with ``frozen.start is the final layout itself``.
