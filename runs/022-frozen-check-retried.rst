Frozen check retried on release 1.1
===================================

The revision of release 1.1 is the base's layout, because round 1 found no path under its aim, and sign-off's
frozen check stops on it with ``frozen.start is the final layout itself``. The check was run again on the second
release run's revision, alone, after that run (signoff 1.6d, the version of the run):

========================================== =====================================================================
start in ``[frozen]``                      result
========================================== =====================================================================
the base's ``6_final.def`` (as committed)  ``error run: frozen.start is the final layout itself``, held open by
                                           its pending row
the base's ``6_final.odb`` (trial only)    ``error run: openroad exited with 1: Error: incompatible database
                                           schema revision 0.139 > 0.129``
========================================== =====================================================================

The two DEFs are separate files with the same content (205,547,045 bytes), so the check compares what the layouts
hold. The database that the round reads cannot stand as the start either, because the layout tool writes a newer
schema than sign-off's OpenROAD reads. The configuration keeps the DEF, and the pending row stays a 'tool:' row.
The round's instance count (0 of 121,878) and its equivalence proof against the base stand in, and both passed in
the release run.

Nothing was changed in the revision to give the check something to compare: a round that edits cells only to
differ from its start would add risk to a layout that meets every figure.
