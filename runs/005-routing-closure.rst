Routing closure
===============

The first full route left three router markers and eleven open nets after its clean-up step, which moved the
two cells behind the markers and routed their nets again. Every later attempt started from the same kind of
state: the detailed route itself ends with three to nine faults, some of them router markers (a short or a
spacing between two nets) and some found only by the wiring check (an open at an M1 pin, a dead end of wire, a
loop). The router gives the cause for most of them as a pin walled in by obstructions, supply wires or fixed
wires (DRT-9911), and the faults gather in four kinds of place:

* the three-three complex gates (AO332x1 and its kin, about 9,500 cells) side by side, whose edge pins meet;
* the corners and the east edge of the keep-out, round which the update ports reach the southern banks;
* the pin columns of the register files in the bank channels;
* the update port logic north-east of the keep-out, at about (145 to 150, 105 to 111) um.

What was changed
----------------

=============================================== ==================================================================
change                                          effect
=============================================== ==================================================================
port buffers at placement, kept through repair  sign-off's electrical check asks for them; 104 ports had none
a free site beside each three-three gate        none: walled pins went from 12 (6 on these gates) to 31, all on
                                                these gates stacked in adjacent rows
rows 1 um clear of the keep-out, global routes  the keep-out's corners no longer carry faults; overflow over the
at half capacity in a 4 um band round it        adjusted capacity rose from 1,800 to 2,934 gcell edges, none full
register file leads corrected both ways over    62.9 to 88.9 ps slow and from 33.6 ps fast after the tree; the
up to four tree builds                          one-way correction left 58.1 to 95.4 ps and 28.0 ps
routed timing repair (the layout tool's own)    hold from -47.0 / -28.9 ps to +26.2 / +9.9 ps (slow / fast),
                                                router markers from 3 to 0
=============================================== ==================================================================

Three ways of mending the last faults were tried and dropped:

* Moving a cell at a fault, legalizing and routing the changed nets incrementally broke spacing across the die:
  the router's final check went from 135 to 5,418 violations, 3,841 of them M1 spacing, far from any moved cell.
* Moving the cells at the faults with every other cell held, then removing every wire and routing the whole
  design again on its global routes, gave 8, 2, 4, 12, 5 and 10 faults in six rounds and 1 at the end: each
  full route moves the faults to new places.
* Removing the wires of a marker's nets and routing them again in place cleared the marker but left both nets
  with no wire at all, with or without an incremental global route.

The routed repair, which routes its own changes and puts back cells whose route came out worse, cleared the
last short between two update port nets as a side effect.

Results
-------

The flow of commit 5b8f524 from the floorplan, on eight threads:

======================= ========== ========== ========== ========== =============================================
stage                   setup slow hold slow  setup fast hold fast  other
======================= ========== ========== ========== ========== =============================================
global route            +4.8 ps    +26.3 ps   +153.6 ps  +10.3 ps   2,934 gcell edges over the adjusted capacity
detailed route          +2.8 ps    -47.0 ps   +226.2 ps  -28.9 ps   3 router markers, 6 wiring faults
final                   +6.6 ps    +26.2 ps   +163.2 ps  +9.9 ps    0 router markers, 1 wiring fault
======================= ========== ========== ========== ========== =============================================

The one fault left is a loop of wire on one net at (42.6, 190.0) um, beside a bank pin column. The tree's skew
on routed wires is 53.3 ps at the slow corner, against 17 ps on the clock tree stage's estimates, and the least
fast register file lead 28.0 ps, so the own clock check fails; utilization over the core less the keep-out is
74.18%, over the own bound of 72% for the placed design. The two flows from the floorplan in different build
folders gave the same overflow, slacks and faults.

Not done: the loop is not removed, the tree is not rebuilt for the routed wires, and the 31 walled pins of the
three-three gates stacked in adjacent rows are not cleared at their cause; the padding beside those gates stays
in the flow that made the routed design.

Runs: the flow's stages on the working tree after commit 7a855a3 (rounds of mending, six flows), and the flow of
commit 5b8f524 in a separate build folder, 8 threads.
