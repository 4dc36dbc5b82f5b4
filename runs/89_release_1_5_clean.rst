Run 89: release 1.5 built again by one clean make signoff
========================================================

Purpose
-------

Run 88 built release 1.5 by the steps of ``make signoff`` one at a time, with the text views
committed between them, so no single ``make signoff`` had built release 1.5 from a clean checkout.
Run 89 is that build: one command on a fresh clone of commit 82a65b0, whose build inputs are those of
b51c5b5, with an empty ``build/`` and the release bars::

  make signoff SIGNOFF_FLAGS=--release NUM_CORES=8 SIGNOFF_CORES=4

Since the release bars include ``record``, each level's figures are held to run 88's in
``runs/signoff.csv``, within 2% (a slack within 2% of the period). Nothing was recorded.

Result
------

The command ended with status 0 after 2 h 42 min 47 s (peak resident memory 16.7 GB)::

  SIGNOFF PASS message_slice: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS clownfish_gs: 31 passed; not applicable: frozen, antenna, faults
  HANDOFF CHECK PASS: 19 of 19 passed
  scan shift: PASS, 8 chains
  scan shift: PASS, 36 chains
  pass func   SS   setup_wns                   24.1 ps (limit at least 0.0 ps)
  pass func   FF   hold_wns                     4.2 ps (limit at least 0.0 ps)
  pass func   SS   insertion_delay            441.6 ps (limit at most 595.0 ps)
  pass func   SS   skew                        36.2 ps (limit at most 100.0 ps)
  pass message_slice utilization           56.37 % (within 1.00 of 56.00 %)

``record`` passed 18 of 18 items at each level, and ``rebuilt`` 7 of 7, so the hand-off views
written by the run equal the committed ones; the clone's ``git status`` stayed empty. The synthesized
slice netlist has the same MD5 sum as run 88's, and the hand-off set's checksums
(``python3 flow/handoff/checksums.py build/handoff``) equal those of the release notes for every
GDS and SPEF file, so run 89 built run 88's layouts byte for byte.

Both hold ECOs stopped once on DRT-1231, at the same pins as in run 88
(``u_registers.g_counter[4].count[5]$_SDFFE_PP0P_/SI`` at the slice,
``g_queue[0].u_grant_queue.g_entry[0].word[19]$_DFF_P_/SE`` at the top), and make's second run of
each stage routed it.

``make top-htree-repeat TOP_BACKEND_THREADS=2`` ran on the clone beside the top's route and built
the tree a second time from the same placed database::

  top-htree-repeat: both builds place the same 733 tree cells at the same places

Step times
----------

=======================================  =======================  ===================================
Step                                     Run 89                   Note
=======================================  =======================  ===================================
synthesis to the slice's detailed place  01:31 to 01:41 (10 min)
slice clock tree, global route           01:41 to 01:53 (12 min)
slice detailed route                     01:53 to 02:25 (32 min)
slice routed ECO, hold ECO first run     02:25 to 02:43 (18 min)  stopped on DRT-1231
slice hold ECO, second run               02:43 to 03:02 (19 min)
slice final stage, GDS, views            03:02 to 03:04 (2 min)
slice hand-off files                     03:04 to 03:06 (2 min)
slice sign-off (release)                 03:06 to 03:26 (20 min)  beside the top's back end
top, synthesis to views                  03:06 to 03:31 (25 min)  hold ECO ran twice (DRT-1231)
top hand-off files                       03:31 to 03:33 (2 min)
top sign-off (release)                   03:33 to 04:14 (41 min)  DRC 40 min of it
``check-signoff``, ``check-handoff``     03:33 to 03:42 (9 min)   beside the top's sign-off
=======================================  =======================  ===================================

The top's worst setup path
--------------------------

Run 88 had left untraced why the top's setup slack rose from +20.9 ps (release 1.3) to +62.5 ps.
The worst path at both releases runs from a slice's ``scan_out`` pin to the block's ``scan_out``
port in the functional mode, so it starts with the slice view's clock-to-output arc. From run 89's
report::

  Startpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[27] (output port clocked by clk)
       1    7.5951    0.0662    0.5084    0.6769 ^ u_slice3/scan_out[3] (message_slice)
                                          0.0625   slack (MET)

The slow view's rising arc at the smallest load, by chain end:

================  ==============================  ==============================
Pin               Release 1.3 (ps)                Release 1.5 (ps)
================  ==============================  ==============================
``scan_out[3]``   375.0                           466.9
``scan_out[4]``   405.0                           478.5
``scan_out[5]``   511.1                           487.2
``scan_out[6]``   564.5                           486.2
================  ==============================  ==============================

Each chain ends at a flop placed anew, and the slowest arc fell by 77 ps. Release 1.3's worst path
came through chain 5 (``scan_out[29]``), whose arc is 24 ps faster now; that path reads +74.1 ps in
run 89. The rest of the rise lies in the top's own placement and tree, which were not compared.

The ECO route's lost pins
-------------------------

The router's worker stops with DRT-1231 when a net's pin has no access point inside the worker's
box. In an incremental route the worker finds an already routed net's pins at the ends of the net's
wires inside its box, so a pin whose shape such an end touches counts even where all its access
points lie outside (the router's worker set-up, as its source reads). Both lost pins
are scan pins of ``SDFHx1``, whose pin shape has an M2 bar across the cell, and the first route
had joined each net to the bar on M2. The pins and the routes before the ECO
(``08_route_eco.odb`` at the slice, ``09_route_eco.odb`` at the top, read with ``write_def``)::

  slice SI: pin x 8.993 to 9.122 um, M2 bar to 9.122 um, access point (9.045, 8.487) on M1
      NEW M2 ( 9120 8487 0 ) ( 9261 * )
      NEW M2 ( 9117 8487 0 ) ( 9120 * )
  top SE: pin x 122.683 to 123.722 um, M2 bar to 123.701 um, access point (122.697, 102.987) on M1
      NEW M2 ( 123690 103095 0 ) ( 123813 * )

The workers' edges lie on lines of the global-routing grid (0.57 um) and shift from pass to pass.
The slice stopped in the route's third pass and the top in its first. In each case a wire from the
east ends on a grid line, at 9.120 um (line 16) and 123.690 um (line 217), and the slice's wire
was split there by an earlier pass. The bar reaches 2 and 11 nm past that line, and the pin's
access point lies 75 nm and 1.0 um west of it. The stage's second run destroys the net's wire before the route,
and the route then passed, although the final layout joins the slice's net to the bar in the same
way (``( 9117 8487 0 ) ( 9120 * )`` in ``final.def``). Why the same joint stops one route and not
the other was not traced.

The library's retry has mended each such stop so far, at the cost of a second route. A check before
the route that lists every pin joined on a bar across a grid line was not written.

Unchecked and open
------------------

- No step finds such pins before the ECO's route, so each one costs a second route, and why a net
  routed anew passes with the same joint was not traced.
- ``.ci/run`` on a clean clone of commit b02dd94 with an empty HOME passed in 12 min 33 s; the
  later commits change only documents and run records.
