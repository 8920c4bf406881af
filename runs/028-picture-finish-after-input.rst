A picture counted finished before all of its input had arrived
===============================================================

One fault of release 1.3 (commit c7b8007) was mended in the RTL of commit fda5aa0, with tests (commit 5922535)
that fail on release 1.3's RTL and pass on the present one. Runs 73 to 75 are the trials in the working tree.

The fault
---------

The specification's picture control finishes a picture once all of its input has passed the pipeline and every
burst has had its write response. The output stage retires a picture when the bursts of the entry that carries
the picture's end have been answered, and that entry is the last one of the last row that gives outputs. The
padding rows below the picture in its last superblock row, and a superblock column whose rows give no output,
make no entry. So the newest picture could be retired, counted in ``PICTURES`` and shown ``IDLE`` while the
tile input stage was still taking its beats and writing the rows' last columns into the context SRAMs. A
context SRAM test access, which is issued as soon as ``RUNNING`` is clear, was then accepted and later
overwritten.

The mend
--------

Picture control keeps the newest picture's input open from its start until the pipeline is idle, which the
tile input stage reports only once every beat has been taken, every row prepared and every context word
written. A retire of that picture while its input is open is held, and the picture is counted when the pipeline
goes idle. Retires of older pictures, whose input has passed, count at once as before, since a picture starts
only on an idle pipeline. The mend sits where a picture is counted, not in the end marking, so it covers every
shape in which the last output entry comes before the last beat. Three new assertions check that a picture
never starts with an input open or a held retire, that a retire never meets a held one, and that the pipeline
is busy the cycle after a start.

The ``extreme`` run ends with three legal pictures whose stream pauses where no output is left to come, each
with a context SRAM test write in the pause.

=============================== ============================================ ============================================
``extreme``                     RTL of c7b8007                               present RTL
=============================== ============================================ ============================================
128x100, paused 6,000 cycles    ``STATUS 000e0001 343 cycles into the        20 reads with ``RUNNING`` set, test write
before beat 3,018               pause``; MT_CMD 2 accepted                   refused; ended 350 cycles after its last
                                                                             beat
100x22 to 2x4, paused 3,000     ``STATUS 000f0001 46 cycles into the         10 reads with ``RUNNING`` set, test write
cycles before superblock 1      pause``; MT_CMD 2 accepted                   refused; ended 171 cycles after
64x96 to 32x30, paused 3,000    passes                                       passes; ended 181 cycles after
cycles before superblock row 1
result                          ``BENCH FAIL``, 8 failures                   ``BENCH PASS``
=============================== ============================================ ============================================

The third picture passes on release 1.3's RTL as well. Rows of the picture in a superblock column that has
outputs make entries even where no output row takes them, so release 1.3 marked that picture's end on its last
row. It stays as a test of the shape. Every other run passes on the present RTL.

Bench time
----------

Sign-off's bench check (``--only lock,design,bench -j 4``) reported ``rtl_simulation_s`` 60.1 s with the new
cases and 43.5 s for release 1.3's RTL and bench, on one machine within the hour. Both lie over the design
description's 40 s; release 1.3's release run had reported 35.4 s for the same bench as the second figure.
``extreme`` alone took 13.6 s of sign-off's build, 2.9 s of it in the new cases, but 23.3 s beside the other
runs, and ``wide`` 22.5 s against 16.6 s in the check of release 1.3's bench.

The layout
----------

The new RTL synthesizes to 91,279 cells (16,158 um2). Run 73 is the flow to GDS in the working tree, run 74
sign-off's slack and electrical checks on it, run 75 an ECO round at 709.2 ps on run 74's parasitics.

=============================== ============================ ============================
figure                          release 1.3 (runs 67 to 69)  runs 73 to 75
=============================== ============================ ============================
setup, SS, flow's extraction    +29.1 ps                     +29.1 ps
hold, FF, flow's extraction     +9.6 ps                      +9.8 ps
global route overflow           2,832 edges                  3,227 edges
router markers, faults          0, 0                         0, 0
setup, SS, sign-off             +30.9 ps                     +36.1 ps
hold, FF, sign-off              +9.3 ps                      +9.7 ps
ECO round at 709.2 ps           +6.0 ps, no edit             +10.1 ps, no edit
clock slew, any pin, TT         46.4 ps                      48.9 ps (own check)
register file lead, SS / FF     59.2 / 38.8 ps               58.8 / 36.2 ps
placed cells, SLVT              111,488, 21.7%               115,140, 21.9%
utilization (own check)         72.85%                       73.51%
=============================== ============================ ============================

The layout has 3,652 more placed cells for an RTL change of a few registers. Synthesis mapped the datapath
differently (1,444 fewer AO22x1 and 1,600 more AO32x1 among others), and the repairs added about 4,000 buffers
and inverters more than on release 1.3's netlist; the cause of the spread was not traced. The own checks
``slvt``, ``utilization``, ``clock-skew``, ``equivalence``, ``layout-gate`` and ``reset-cone`` passed on run 73.

Not checked
-----------

* The mend was run on the three shapes above and on the rest of the bench, not proved.
* In a pause ``STATUS`` is read every 200 ns, so a short fall of ``RUNNING`` between two reads is seen only if
  ``PICTURES`` moves, and each pause holds one test write at one moment.
* The second picture has 12 output samples, all checked.
