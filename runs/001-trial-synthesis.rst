Trial synthesis and the lane count
==================================

The first synthesis of the whole design, with four lanes, gave 106,400 cells and 31,000 registers, against a
planned 82,000 placed instances. Placed on the designed floorplan at 62% utilization it reached 128,400
instances (the cells, 9,900 taps and about 14,000 repair buffers and inverters) with a slow-corner setup slack
of +6.3 ps.

======================= ============= ============= ====================================================
unit                    4 lanes       2 lanes       what scales
======================= ============= ============= ====================================================
partial-sum engine      39,700        38,500        lane scatter only; slot table and banks are fixed
horizontal filter       20,400        11,300        one multiplier array a lane
register block          14,400        14,400        coefficient tables in flops, fixed
tile input stage        12,000        8,400         lane windows
output stage            10,000        9,400         entry width
vertical stage          8,000         6,800         products a lane
rest                    1,900         1,900
total                   106,400       90,700
======================= ============= ============= ====================================================

Both settings miss the planned size. Two lanes come nearest, so ``LANES`` was set to 2 and the planned size in
the specification was corrected to about 112,000 placed instances. Two lanes halve the throughput to 1,536
cycles a superblock at 2:1, which the requirements accept (8K at 60 pictures a second). They also keep the
final netlist under the size at which a whole sign-off run still fits this machine's memory.

Runs: the flow's ``synth`` and ``placed`` targets on the working tree after commit 3e1fc16, with the register
block and tile input stage not yet committed (four lanes), and ``synth`` on commit f6be1a6 (two lanes).
