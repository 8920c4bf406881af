First whole sign-off
====================

The routed design of the flow of commit 5b8f524 had its first whole sign-off run in both modes, ``func`` and
``shift``, at the SS, TT and FF corners, with the configuration of commit 82cf964 (``signoff run
signoff/mokolo_scl.toml``, four jobs, 59 minutes). The verdict was ``SIGNOFF FAIL``: 22 checks passed and 7
failed. An earlier whole run on the route before the routed repair was stopped after its logic checks, which
showed that the configuration lacked the interface's constant outputs, the scan ports and the crossings; those
were added for this run.

=============== ======== =====================================================================================
check           result   figures and lines from the report
=============== ======== =====================================================================================
lock, design    pass
bench           pass     ``sb_cycles`` 1,521.78, lanes 2
coverage        pass     lines 98.7%, branches 97.3%
mutants         fail     26 of 30 and 18 of 20 caught; fails only because the pending row for it was stale
gatesim         pass     22 of 22
size            pass     92,661 synthesized cells
equiv, rtl      pass
structure       pass     70 constant outputs and 49 unread inputs, all listed with reasons
crossings       fail     4,817 crossings from ``rst_n`` and ``ring_rst_n`` through the synchronizers' clear
                         pins had no entry; passes since with an entry of scheme ``other`` (not verified by
                         the check)
placement       pass     utilisation 72.6% of the core, cells and macros
macros, grid    pass
routing         pass     wire length 1.43 m, 0 router violations
power           pass     455.9 mW, 408.1 mW of it in the register files
ir              fail     ``drop/VDD: 9.3293 % (at most 3), 65.3 mV``, ``drop/VSS: 14.504 % (at most 3),
                         102 mV``
drc             fail     ``rule/V0.M1.AUX.3: 2``; 79,273 markers of the 17 rules that stock blocks break too
                         are not judged
lvs             pass     the register files as black boxes, no devices extracted (no deck for ASAP7)
corners,        pass     setup +4.4 ps at SS, hold +9.8 ps at FF in ``func``; ``shift`` setup +4.2 ns
parasitics,
slack
clocks          fail     ``slew/func/TT: 133.87 ps (at most 60)`` and the same in ``shift``, on one pin
electrical      fail     ``port_buffers: 1 ports meet logic with no buffer or pad between: rst_n``
sdc,            pass
constrained,
exceptions
goals           pass
record          error    no row in ``runs/signoff.csv`` yet
=============== ======== =====================================================================================

Diagnosis
---------

IR drop. The worst drops lie in the bank rows along the north and south edges (VSS about 100 mV in the
southern row, 45 mV in the northern one, VDD about 60 mV in both), while the core between them stays at 5 to
25 mV. Of the 455.9 mW, 357 mW is the register files' own Liberty clock pin energy (1.345 pJ a rising edge on
each of ``rclk`` and ``wclk``, 7.4 mW a bank at 1.36 GHz), to which the specification's estimates of 1.1 mW a
bank and 0.6 mW a context SRAM are added. That current rises through the macro grid to a top mesh of 1.6 um
straps every 21.6 um on M8 and M9, and reaches bumps 45 um apart on each rail, the VSS ones above the southern
row. A scratch flow with the top mesh at 10.8 um, which also had the ``rst_n`` buffer and more fast lead, left
five router markers, so it was not taken further; sign-off's IR check on it read 6.25% (43.7 mV) on VDD and
6.80% (47.6 mV) on VSS, still at the edge rows. A denser mesh alone does not reach 3% at this power.

Clock slew. One register of the vertical weighting stage, ``u_vweight/g_walker[1].saved[27]``, was placed east
of the keep-out, 40 um from the other ten sinks of its leaf buffer, and its clock wire goes round the keep-out.
Buffering long clock nets after the tree (OpenROAD's ``repair_clock_nets``) was tried in scratch flows: with its
default bound of 174 um it buffered nothing, and with a bound of 30 um it buffered the trunk too and threw the
register file lead out to 23.6 to 250.4 ps at the slow corner. Keeping the register near its leaf, or
buffering that one leaf net, is left for the next round.

Port buffer. ``rst_n``'s net has the reset type, and the flow's loop that buffers the ports that
``buffer_ports`` leaves out only takes signal nets.

DRC. Both markers are at the left edge of an OR2x2 cell beside a fill cell. They were not diagnosed further.

The record of the figures was made afterwards by a run of the checks that give them with ``--record``, which
wrote ``runs/signoff.csv`` with the same values.
