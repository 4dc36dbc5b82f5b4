Run 73: release 1.2 from one make signoff on a clean checkout
=============================================================

Checkout: a new clone of commit a61301b, which carries release 1.2's build inputs, with an empty
``build/`` and the locked limits beside it. One command built and judged both levels::

  make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=4

It ended with status 0 after 5 h 48 min (20,858 s), from 23:43 to 05:31. The release runs
(``signoff run ... --release --out build/signoff/NAME.release``) ran beside it, each started as soon
as its level's hand-off files existed, and ``make top-htree-repeat NUM_CORES=2`` followed the top's.

Why
---

Release 1.2's build, run 72, carried run 71's clean-checkout build forward and rebuilt only the
stages whose inputs had changed. No single ``make signoff`` had yet run from a clean checkout of the
commit that carries release 1.2.

Result
------

Every stage built the same layout as run 72, at the same thread count::

  area_eco: 588 cells to a smaller size, 24.3 um2 saved
  area_eco: wires of 1014 nets made again
  SIGNOFF PASS message_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS clownfish_gs: 30 passed; not applicable: frozen, antenna, faults, record

The slice's detailed routing and hold ECO printed the same violation counts, iteration by
iteration, as run 72's, and the area recovery stage chose the same 588 cells.
``python3 flow/handoff/same_layout.py`` compared the two hand-off sets file by file: both GDS files
are the same apart from the dates in their library and structure records, both SPEF files apart from
their ``*DATE`` line, and the LEF abstracts, Liberty views, netlists, stand-alone SDCs and budget files
are byte-identical. The script was seen to fail on a copy with one GDS byte and one SPEF line changed.

==========================================  ==============  ==============
Figure                                      Run 72          Run 73
==========================================  ==============  ==============
slice sign-off (recorded, release)          PASS 29, 30     PASS 29, 30
top sign-off (recorded, release)            PASS 30, 31     PASS 30, 31
slice setup, hold (SS, FF)                  +5.4, +9.8 ps   +5.4, +9.8 ps
top setup, hold (SS, FF)                    +32.0, +3.5 ps  +32.0, +3.5 ps
slice cell area, utilization                5,451.9 um2,    5,451.9 um2,
                                            56.87%          56.87%
flat setup, hold (SS, FF)                   +5.4, +4.4 ps   +5.4, +4.4 ps
flat skew (SS)                              78.6 ps         78.6 ps
``make check-signoff``                      pass            pass
``make check-handoff``                      19 of 19        19 of 19
H-tree built again                          734 cells same  734 cells same
==========================================  ==============  ==============

None of the 97 figures of any of the four sign-off reports differs from run 72's, leaving out run
times. The recorded ones are those of ``runs/signoff.csv``, which the run wrote again without a change,
and the table against release 1.1 for every figure of the README is run 72's record's. The project's
own checks printed the same lines as in run 72, and the clone's ``git status`` was empty at the end.
The release notes' checksums are this run's, since the dates in the files differ from run 72's.

Unchecked and open
------------------

- Each flat timing session's log (``check-flat-timing``) begins with 1,711 warnings that an object
  ``NULL`` was not found. They come from the count of unannotated loads, which asks for the net of
  each driver that the parasitic report names, and the clock tree's 1,711 dummy loads
  (``clkload*/Y``) have no net at their outputs. A session of run 72's linked netlists alone (the
  same files as run 73's) found these 1,711 pins without a net and 55 unread ports among the 1,766
  drivers, so the count of 0 loads stands, but the log carries the warnings.
- The open items of release 1.2 stand (release notes).

Step times
----------

=======================================  ==============
Step                                     Time
=======================================  ==============
synthesis to the slice's detailed place  23:43 to 23:57
slice clock tree, global route           23:57 to 00:17
slice detailed route                     00:17 to 01:39
slice route ECO, hold ECO                01:39 to 02:21
slice area recovery                      02:21 to 03:12
slice final stage, GDS, views            03:12 to 03:16
slice sign-off (recorded)                03:19 to 03:55
slice sign-off (release)                 03:19 to 04:05
top, floorplan to views                  03:19 to 04:07
top sign-off (recorded)                  04:09 to 05:16
top sign-off (release)                   04:09 to 05:17
``check-signoff``, ``check-handoff``     05:16 to 05:31
=======================================  ==============
