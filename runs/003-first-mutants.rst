First mutant run
================

The first run of sign-off's mutant check, once every bench run passed, caught 15 of 30 mutants over all modules
(85% needed) and 10 of 20 in control logic (70% needed). It took 28 minutes with six cores.

The survivors fell into a few groups:

* coefficient registers of phases that no test picture used and that no run read back (seven mutants in the
  write enables and stored bits of the four tables);
* the output stage's burst limits and its new handling of two open row segments, which no run reached;
* the partial-sum engine's forwarding of a word written two or three cycles earlier, reached only when issue
  stalls in mid-row;
* the slot error status bit, which only a setup that breaks the rules can raise;
* memory test addressing of chroma banks and the read clock of a context SRAM.

Each group was answered with directed cases in the testbench, never by changing the design. The second run's
figures are in the table of runs.

Run: ``signoff run signoff/mokolo_scl.toml --only mutants`` on the working tree after commit f6be1a6,
while the output stage's two-segment change and the tile input stage were not yet committed.
