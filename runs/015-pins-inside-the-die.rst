Pins inside the die
===================

Release 1.0 placed every signal pin centred on the die edge, so half of each shape lay outside the block. In its
routed DEF ``m_axi_wdata[5]`` is ``LAYER M4 ( -42 -12 ) ( 42 12 ) FIXED ( 254124 77916 )`` against a die of
254.124 x 196.56 um. A hard macro with pins 42 nm beyond its boundary fails the chip's abutment and DRC, and the
release run's route trials lost their way back into exactly these port nets.

The floorplan now draws each pin from the edge inward with ``place_pin -pin_size`` and
``-force_to_die_boundary``, on the same side, layer and track as before. A pin is 0.024 um wide and 0.192 um
long, four pitches of the 48 nm layer that crosses it, so that a via of the top's router fits on any of three
crossing tracks wholly on the pin. Its area of 0.0046 um2 is over twice the kit's minimum of 0.002 um2.

======================= ====================================== ======================================
pin                     release 1.0                            now
======================= ====================================== ======================================
``m_axi_wdata[5]`` (M4) ``( -42 -12 ) ( 42 12 )`` at x 254.124  ``( -96 -12 ) ( 96 12 )`` at x 254.028
``clk`` (M5)            ``( -12 -42 ) ( 12 42 )`` at y 196.56   ``( -12 -96 ) ( 12 96 )`` at y 196.464
======================= ====================================== ======================================

All 493 signal pins lie inside the die and touch their edge (221 east, 132 west, 106 north, 34 south). The
supply straps on M8 and M9 already ended on the die's edge.

The layout gate reads the routed DEF's pins too and fails any shape beyond ``DIEAREA``. On the release 1.0
layout it fails as it should::

   layout-gate: FAIL 493 of 495 pins with 493 shapes outside the die (clk on M5 by 0.042 um, m_axi_awaddr[0]
   on M4 by 0.042 um, m_axi_awaddr[10] on M4 by 0.042 um and 490 more) (setup +0.8 ps, hold +9.8 ps)

On a floorplan with the new pins it passes (``493 pins with 493 shapes inside the die``), with the release's gate
figures borrowed, since a floorplan has no final report. A missing DEF, a DEF without ``DIEAREA`` and a pin
written as a via were each seen to fail the check.

A layout of release 1.0's netlist with the new pins (placed through routing, not reported further) connected
wire to every one of the 444 used signal pins. The 49 pins without wire are the unused inputs, as in release 1.0.
