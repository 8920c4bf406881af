Throughput and output credits
=============================

The testbench's workload run (640x128 at 2:1, no back-pressure) measured 1,642.5 cycles a superblock with two
lanes, over the 1,536 that the specification allows (3,072 divided by the lane count). Superblock spans ran
from 1,469 to 1,670 cycles.

A count of the partial-sum engine's ``hold`` over the run showed 2,436 cycles of hold in 33,700, about 122 a
superblock, which is the excess. Hold came from the output credits. At 2:1 vertically every other input row
finishes an output row, so 16 finishing entries leave the engine in 16 cycles, and the round trip of a credit
(four cycles through the engine's last stages, the output stage's buffer and a registered return) is longer
than the eight credits last. The engine then held issue for a few cycles in every finishing row.

Doubling the output stage's input buffer to 16 entries (``OUT_CREDITS``) removed every hold cycle in the run:

=========================== ============= =============
figure                      8 credits     16 credits
=========================== ============= =============
hold cycles in the run      2,436         0
sb_cycles                   1,642.5       1,521.8
superblock spans            1,469..1,670  1,407..1,536
=========================== ============= =============

1,521.8 is the figure the reference model gives for this picture (1,408 for the first superblock of a row and
1,536 for the others). Sign-off's bench check then recorded ``bench_sb_cycles`` = 1521.8 and
``bench_lanes`` = 2. A picture whose last output row finishes together with the one before it (vertical start
1.0) measures 1,537.2 in a scratch run of the output stage's tests, since the engine holds issue for a cycle to
send the second row; such setups are not in the workload.

Run: the workload run of the testbench at commit f6be1a6, built by the sign-off command's bench check.
