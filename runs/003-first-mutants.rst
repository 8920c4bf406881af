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

Each group was answered with directed cases in the testbench, never by changing the design: every coefficient
written and read back, two output rows finishing on a plane's last input row, bank test writes into words under
update, a vertical step of 1.75 that raises SLOT_ERROR while the picture still ends, and test accesses to every
chroma bank and context SRAM. The runs were also shortened from 71 s to 40 s in all, mainly by making the
8192-wide picture four rows high. A second run of the check on that bench gave:

=================== =========== =========== ===========
draw                first run   second run  third run
=================== =========== =========== ===========
all modules (30)    15          23          25
control logic (20)  10          16          18
=================== =========== =========== ===========

The second run used a wide picture four rows high, which lost the chroma slot-1 words that three mutants
show in; the third run uses eight rows. Control logic passes its 70% bar. Over all modules 83% is still under
85%. Four of the five survivors change nothing that a legal input reaches at the ports: the context test
select after its data is captured, the held segment's replay count (used only when a marker closes a held
segment, which never happens), lane 1 valid without lane 0, and a context SRAM's read clock while its address
and data are held. The fifth sends a Cb bank test access through the wrong update port; it reaches the right
word but misses forwarding from updates one to three cycles around it, which the ports cannot time.

Runs: ``signoff run signoff/mokolo_scl.toml --only mutants``, first on the working tree after commit f6be1a6,
while the output stage's two-segment change and the tile input stage were not yet committed, then on the
testbench of commit c7bc212 (second run) and of commit 7b4fe74 (third run).
