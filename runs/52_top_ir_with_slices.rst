Run 52: the top's IR drop with the slices' current
==================================================

Database: the final top of run 32 (as signed off in run 43); ``signoff run --only power,ir``.

Run 43 reported 1.93 mW and a drop of 0.20% for the top, and its power report gave the four slice
instances no power at all. The drop therefore covered only the spine's own cells, while every
slice draws its supply through the top's grid to its M5 pins. The top's configuration now gives
each slice the 26.7 mW of its own sign-off run (run 42) under ``power.macro_mw``. The bump columns
at x = 5 um (VSS) and x = 232 um (VDD) had 16 um pads reaching past the die's edges and were
removed, which leaves four columns a rail, 50 um apart.

::

  power  total pass 108.7 mW on the run test=workload,seed=1, mode func, corner TT
  ir     drop/VDD pass 1.705 % (at most 2), 11.9 mV at u_slice1 (186.276, 172.032)
  ir     drop/VSS pass 1.9106 % (at most 2), 13.4 mV at u_slice3 (52.38, 172.032)

==================  ==================  ======================
Figure              run 43              run 52
==================  ==================  ======================
power               1.93 mW             108.7 mW
bump points         125 VDD, 100 VSS    100 VDD, 80 VSS
drop on VDD         0.20%               1.71%
drop on VSS         0.16%               1.91%
==================  ==================  ======================

The worst drop lies over the north slices, farthest from the south bumps' rows. The slice's own
drop (0.15%, run 42) comes on top, so the block's total is about 2.1% of 3%. The register files'
power in the slice's figure is the Liberty view's plus the specification's 1.5 mW each, so the
figure is pessimistic, and it is an estimate from a single typical view.
