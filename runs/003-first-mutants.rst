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

=================== =========== =========== =========== ===========
draw                first run   second run  third run   fourth run
=================== =========== =========== =========== ===========
all modules (30)    15          23          25          26
control logic (20)  10          16          18          18
=================== =========== =========== =========== ===========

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

Fourth run
----------

The Cb test access through the wrong update port was caught by changing the ``forwarding`` run's check, with
the same picture and run length. Its bank test writes now write a zero word, so an output of a written word
shows the tap rows updated after the write, and a row of a written word passes only if one set of write points
among the word's own updates explains all three sums. The access through the other port misses an update one
to three cycles after it. Where the write lands just after the word's first update entry in a middle tap row,
the sums of that entry show the write and the others do not, which no order gives. Chroma writes were also kept
to words inside one segment, since a word split over two segments has its sums updated a superblock apart.

With the survivor's repeat command on the rebuilt bench, the ``forwarding`` run failed in five rows of Cb
words, for example::

   picture 1 plane 1 row 11: word 4 of slot 1 reads 48 395 472 (model 299 395 472), which no order of its bank
   test writes among the updates gives

The mutants it caught before (7, 13 and 14) still fail it, and it passes with no mutant on. The full check,
``signoff run signoff/mokolo_scl.toml --only mutants --out /var/cache/mokolo/wt-bench/mut -j 6``, took 12.5
minutes and caught 26 of 30 (87%) and 18 of 20 (90%), so both bars are met. Sign-off still reports the check as
failing, because the ``mokolo_scl:mutants`` row of ``signoff/pending`` no longer fails and must be removed. Lock,
design and bench pass, and coverage reaches 98.7% of lines and 97.3% of branches. Under the machine's load at
the time, the eleven runs took 39.9 s in all (``forwarding`` 1.21 s, ``wide`` 22.5 s), against 41.3 s for the
previous bench measured just before.

The four remaining survivors over all modules change nothing at the ports for any legal input:

=========================================== ========================================================================
survivor                                    reason
=========================================== ========================================================================
6, context test select stuck on its hold    ``test_memory`` is loaded in every cycle of a context test access and
path                                        read only on the next edge, which still sees that load. The hold path
                                            that the mutant clears is never read before the next access reloads it.
9, held segment replay count                The count compare is used only when a held segment closes with an empty
                                            open beat, which needs an entry without samples to close it after its
                                            last beat was completed. A held segment exists only when rows j and j+1
                                            finish on a plane's last input row, and its own last entry closes it,
                                            while entries without samples come only at a picture's end when the
                                            last input rows finish no output row.
23, lane 1 valid inverted in ``any_lane``   Lane 0 is valid in every entry that the tile input stage issues, for
                                            any setup, because an entry is issued only when its first output lies
                                            in the segment. ``any_lane`` is then 1 whatever lane 1 holds.
26, context SRAM 1 read clock inverted      Read enable and address come from core flops and hold for the whole
                                            cycle, the macro keeps its data while the enable is low, and no write
                                            of the row falls between the falling and the rising edge. Reading half
                                            a cycle early gives the same word to the same consuming edge.
=========================================== ========================================================================

The control survivors, ``port_valid[1]`` stuck at 1 and the slot table's ``busy`` stuck at 0, were not
examined.

