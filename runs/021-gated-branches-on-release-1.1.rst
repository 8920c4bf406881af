Gated clock branches on release 1.1
===================================

Release 1.0's sign-off report of the revision had the walker path's launch register,
``u_regs/working_v_step_n[0]``, clocked 73.5 ps after its capture register,
``u_vweight/g_walker[1].held[20]`` (540.8 ps late against 467.3 ps early, with the derates). Its two clock gates
stood 24 ps apart, and the clock check put the registers behind gates 4.8 ps ahead of the free branches' mean at
SS, with the gates' mean arrivals spread over 36.8 ps. The flow has no step of its own that balances gated
branches after routing, so release 1.1 was read again on the routed base of its second release run (commit
7bc5be2).

Method
------

The clock check of that run gives the gated and free branches (``make -f checks/checks.mk clock-skew``, late
arrivals on the flow's own extraction, no derates). The walker pair was read separately with ``report_arrival``
at the two gates' and the two registers' clock pins, on the release run's ``6_final.odb`` with sign-off's SS and
FF parasitics and the functional constraints, once with the derates and once with them unset. Those commands were
typed for this reading and are not part of the flow.

Results
-------

========================================= ================= ================= ===============
figure                                    release 1.0, SS   release 1.1, SS   release 1.1, FF
========================================= ================= ================= ===============
registers behind gates, from free mean    -4.8 ps           -0.8 ps           +0.4 ps
spread of the gates' mean arrivals        36.8 ps           27.2 ps           19.2 ps
skew of all ``clk`` registers             not read          39.0 ps           26.0 ps
========================================= ================= ================= ===============

Late arrivals without derates, on sign-off's parasitics:

============================================= =========== ===========
clock pin                                     SS          FF
============================================= =========== ===========
``u_regs/u_working_gate`` (gate)              407.8 ps    226.1 ps
``u_vweight/g_walker[1].u_current_gate``      447.2 ps    246.4 ps
``u_regs/working_v_step_n[0]`` (launch)       528.9 ps    292.2 ps
``u_vweight/g_walker[1].held[20]`` (capture)  529.2 ps    291.0 ps
============================================= =========== ===========

The two registers are now clocked within 0.4 ps of each other at SS and 1.2 ps at FF. The working registers' gate
stands 39 ps ahead of the walker's, and the tree gives the larger gated branch behind it the longer path, so the
sub-trees behind gates of different sizes come out balanced on routed wires.

With the derates, as sign-off's setup report counts them, the launch arrives at 555.3 ps late and the capture at
478.3 ps early, 77.0 ps apart, against 73.5 ps in release 1.0. That gap is the 5% derate on an insertion of over
500 ps: the launch pin alone spans 474.3 to 555.3 ps from early to late. Common path pessimism removal gives back
the part of it on the shared tree. In the base's sign-off the worst path into ``held[20]`` has 90.4 ps to
spare at 735.3 ps at SS.

What stays
----------

The balance comes from the tree builder with the skew bound of the flow's tree step, and the flow corrects
nothing after routing. Another netlist or placement can bring an imbalance back, which the clock check would show
in its ``behind gates`` line. The long insertion makes the derate cost large on every path; a shorter tree was not
tried.
