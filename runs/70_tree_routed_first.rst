Run 70: the H-tree's nets routed first, so that the crossbar keeps its M6 track
=================================================================================

Checkout: run 69's clone and build (release 1.2's slice, the top at commit e507449), with the top's
detailed routing stage of commit b6ebee0. The top's stages from the H-tree on ran again in that build
with seven threads a stage.

The fault
---------

Run 69's top stopped twice at its final stage's H-tree layer check. The crossbar is held to the M6
track nearest the centre buffer's output (112.976 um) by M6 blockages on both sides of it, but
nothing keeps other nets off that track itself: a signal net took it west of the centre and a grant
queue's clock net east of it, and the router moved the crossbar to the next free track with jogs
below M6. Wider blockages only moved it further (run 69, second attempt).

The change
----------

The detailed routing stage (``flow/backend_top/detail_route.tcl``) now routes in two passes:

1. The H's nine nets alone (the port net, the root, the trunk, the crossbar, the two legs and the
   four tap nets). The router routes only nets that have guides, so every other net's guides
   (172,728) are put aside for this pass and made again after it, with their layers, via layers and
   flags, in their order.
2. Every net. The H's wires are then initial routing, which the router leaves in place in its
   first three iterations (incremental mode); from the fourth on it may touch them only where a
   marker lies beside them.

Two ways that failed first, both in this run:

- The other nets marked special for the first pass: the router stopped on their guides (DRT-0218,
  "Guide is not connected to design", about 1,000 nets).
- The other nets marked special and their guides put aside: the first pass routed the H with 0
  violations, then crashed as it wrote the access points back (a double free in
  ``updateDbAccessPoints``), and the process hung in its crash handler.

Results
-------

First pass: 0 violations after the second iteration, and every H net on M6 and M7 but for its via
stacks::

  route_tree: clknet_htree_centre 26.7 um, M3 0.1, M4 0.3, M5 0.1, M6 22.7, M7 3.6; 0.0 um below M6 away from the pins
  route_tree: 0 shapes of the H below M6 away from its pins

Second pass: violations by iteration 5,426, 557, 316, 17, 10, 9, 9, 0 (run 69's single pass: 5,434,
737, 498, 21, 13, 13, 0), 13 min 45 s against 13 min 20 s at seven and eight threads. The H's lengths by layer came out
exactly as after the first pass. The hold ECO on the routed database rerouted its nets incrementally
and added 0.1 um of M6 to the crossbar and 0.2 um to the east leg.

The final stage passed, where run 69's had failed::

  final: clknet_htree_centre 26.8 um, M3 0.1, M4 0.3, M5 0.1, M6 22.8, M7 3.6; 0.0 um below M6 away from the pins
  final: 0 shapes of the H below M6 away from its pins
  final: slow tap arrivals u_slice0 160.3, u_slice1 159.2, u_slice2 158.8, u_slice3 158.3 ps, spread 2.0 ps
  final: slow flat skew 99.8 ps, from 350.5 to 450.3 ps
  final: slow setup worst slack 64.5 ps, total negative slack 0.0 ps
  final: fast hold worst slack 4.8 ps, total negative slack 0.0 ps
  final: 0 pins over their slew limit

==============================================  ===================  ===================
Final stage, top                                Run 69, attempt 1    Run 70
==============================================  ===================  ===================
shapes of the H below M6 away from its pins     2                    0
crossbar on M6                                  22.6 um              22.8 um
crossbar below M6                               1.7 um               0.5 um (via stacks)
setup SS                                        +61.5 ps             +64.5 ps
hold FF                                         +3.5 ps              +4.8 ps
tap spread SS                                   2.1 ps               2.0 ps
flat skew estimate SS                           99.3 ps              99.8 ps
==============================================  ===================  ===================

The flat skew estimate takes the slices' latest register at their worst internal latency, so it
bounds the flat skew that ``check-clock-targets`` measures; its earliest register lies behind a
clock gate that the H-tree stage folded back onto the core group's root (run 69).

Preview of the top's sign-off
-----------------------------

The build was then judged with the top's checks but for drc, gatesim, rebuilt and those that read
no layout (``signoff run --only``, four threads, no sign-off). Every check passed but two: goals,
which has no bench figures in such a run, and clocks::

  FAIL  clocks       14 of 16 items passed, 397 s
        fail slew/func/TT: 126.85 ps (at most 60), u_reset_control.u_core_reset_sync.stage1$_DFF_PN0_/CLK; 9 of 3365 pins over
        fail slew/shift/TT: 126.85 ps (at most 60), u_reset_control.u_core_reset_sync.stage1$_DFF_PN0_/CLK; 9 of 3365 pins over

The nine pins are the registers of the reset controller and the ring node by the ports, on one leaf
net of the core group's tree. CTS put that leaf's buffer at its branch point of the tree's topology,
at the die's centre (104.4, 111.4 um after legalisation), 112 um from the nearest of its sinks; two
more leaf buffers of the group stood 33 and 48 um from theirs. In release 1.1's layout the same
registers' leaf buffer stood 23 um from the nearest of them (run 67). The final stage checks slews against the
Liberty limits (320 ps), not sign-off's clock limit, so it passed.

The H-tree stage now moves a leaf buffer of a group's tree whose nearest sink lies beyond 30 um to
its sinks' centroid, with the dummy loads that CTS hung on it, before legalisation (commit
ea74190). On this run's placed database the stage moved the core group's four leaf buffers::

  htree: leaf buffer clkbuf_2_0__f_clknet_htree_core_direct moved from (70.8, 111.7) to its 10 sinks at (117.7, 107.1), nearest 46.2 um away before
  htree: leaf buffer clkbuf_2_1__f_clknet_htree_core_direct moved from (65.4, 111.7) to its 9 sinks at (119.1, 9.8), nearest 151.0 um away before
  htree: leaf buffer clkbuf_2_2__f_clknet_htree_core_direct moved from (118.9, 162.5) to its 8 sinks at (117.5, 113.5), nearest 33.1 um away before
  htree: leaf buffer clkbuf_2_3__f_clknet_htree_core_direct moved from (119.1, 167.7) to its 5 sinks at (121.1, 218.3), nearest 47.8 um away before

and met its targets with the same delay lines (flat skew estimate 90.3 ps at SS, tap spread 0.7 ps).
No other leaf buffer of a group lies beyond 30 um from its nearest sink. ``ring_clk``'s tree, whose
sinks include the slices' pins at the die's corners, is not touched.

What follows
------------

The release 1.2 layouts, views and sign-off runs are run 71's, from a clean checkout, with both
changes.
