Run 85: release 1.4, the metal change on release 1.3's rebuilt base
====================================================================

Checkout: a new clone at ``/var/cache/clownfish/run85`` of commit f4c8f80, with an empty ``build/``, on a
new machine (the build of runs 83 and 84 was lost with the old one). The steps of ``make signoff`` ran
one make command at a time, eight threads a stage, with later commits pulled into the clone between
them; none of those commits touched a file that a base stage reads (README, base and change):

=====  =============================================================  ==========================================
Step   Command (``NUM_CORES=8 SIGNOFF_CORES=4``)                      Commit
=====  =============================================================  ==========================================
1      ``make slice-backend``                                         f4c8f80
2      ``make eco-wrong-base``, then ``make -k -j 3 eco-slice          76e6a87
       top-backend eco-synth``
3      ``make -k -j 2 top-views eco-handoff-slice-files``             @@C3@@
4      ``make -k -j 2 eco-signoff-slice eco-top                       @@C4@@
       SIGNOFF_FLAGS=--record``, and the slice's release run
5      ``make eco-handoff-top-files``                                 @@C5@@
6      ``make -k -j 3 eco-signoff-top eco-check-signoff               @@C6@@
       eco-check-handoff SIGNOFF_FLAGS=--record``, and the top's
       release run
=====  =============================================================  ==========================================

A single ``make signoff`` could not be used, because release 1.4's text views, which sign-off's
``rebuilt`` check compares with the committed ones, exist only once the change has been built: they
were committed between steps 3 and 4 (the slice's) and steps 5 and 6 (the top's), as run 80 did for
release 1.3.

The base is release 1.3's
-------------------------

The slice's base netlist is run 82's: its SHA-256, 93a8412c105a0ad8..., is the one that the slice's
change file carries, and the metal ECO stage checked it before it started (``eco_change:
eco/message_slice.txt matches base netlist 93a8412c105a0ad8``). @@TOPNETLIST@@

Run 82's databases were lost with the old machine, but its record gives the checksums of its hand-off
GDS and SPEF files, which carry their dates. ``flow/handoff/dated_match.py`` sets every date of a
rebuilt file to each second of a window in turn and looks for that checksum (``make
eco-base-as-run82``)::

  dated_match: build/backend/message_slice/final.gds matches 6f9b2caaad46f294 with its 191 dates at 2026-12-27 20:51:55
  dated_match: build/backend/message_slice/final.spef matches 0e1d815086e3a7d1 with its date at 2026-12-27 20:50:53
@@TOPDATED@@

So the rebuilt base is run 82's byte for byte, apart from the dates. The base's own hand-off step
(``make handoff-slice-files``@@TOPHANDOFF@@) wrote text views that equal release 1.3's committed ones
(``cmp`` against ``handoff/release_1_3/``): the LEF, the three Liberty views, the two SDCs and the
budgets of each level. The script was seen to fail on a wrong checksum and on a window without the
date, for a GDS and a SPEF file.

The stage stops on a wrong base
-------------------------------

``make eco-wrong-base`` (step 2, on the rebuilt base) copied the slice's final netlist with one line
added and ran the slice's metal ECO stage on it. The stage stopped before it started, and left no
``metal_eco`` folder::

  eco_change: eco/message_slice.txt was written for base netlist 93a8412c105a0ad8, and .../build/eco/wrong_base/final.v is f2c36b393ece7b77

The slice's change
------------------

@@SLICE@@

The top's change
----------------

@@TOP@@

Sign-off
--------

@@SIGNOFF@@

Before and after
----------------

@@TABLE@@

Step times
----------

@@TIMES@@

The new bench cases
-------------------

@@BENCH@@

Unchecked and open
------------------

@@OPEN@@
