Run 75: the top of this branch routed on release 1.2's slice views
==================================================================

Checkout: commit ed1c6ef (the spine's RTL change, the tree by quarter of run 74 and the spare cells),
then feef466, 77610a2 and 9e7590c for the passes below. The slice was not rebuilt: release 1.2's
routed slice views, GDS, netlist and parasitics from run 73 stood in for it, since the slice's pins
and abstract are unchanged. The top ran from synthesis to its final stage with six threads a stage.
The top's sign-off was started on each pass; none gave a verdict that counts, for the reasons below.

First pass (ed1c6ef)
--------------------

The top's synthesis has the 16 revision tie cells and one tie cell for the four slices'
``hdr_scheduled`` pins. The tree stage read a port skew of 5.3 ps at SS and a tap spread of 0.7 ps
on placement estimates. Routing and the ECOs ran to the final stage, which stopped on its own check
of the H's layers::

  final: clknet_htree_centre 27.7 um, M2 0.1, M3 0.4, M4 0.3, M5 1.0, M6 22.8, M7 3.2; 0.8 um below M6 away from the pins
  final: 2 shapes of the H below M6 away from its pins
  final:   clknet_htree_centre M5 (107.712 113.376 107.736 114.204)

The west buffer of the H stood unmirrored, so the west leg's M7 ran over its input pin, and the
centre's net came down to that pin from an M6 track 1.1 um above the buffer, outside the via stack's
1 um window. The east buffer's input faces the centre, and its net had no such shape. The figures of
the stage before it stopped, and the project's flat checks on the netlist and parasitics that it had
written, with run 73's slice:

==========================================  =====================  =====================
Figure                                      Run 73                 Run 75, first pass
==========================================  =====================  =====================
port skew, SS and FF (final stage)          40.7, 26.5 ps          7.3, 6.0 ps
flat skew, SS and FF                        78.6, 41.7 ps          39.5, 25.8 ps
insertion, SS (flat)                        446.2 ps               437.3 ps
tap spread, SS (flat)                       2.1 ps                 1.2 ps
flat setup SS, hold FF, both modes          +5.4, +4.4 ps          +5.4, +4.3 ps
top's setup SS, hold FF (final stage)       +32.0, +3.5 ps         +32.0, +4.3 ps
routed hold ECO, shift-mode endpoints       113                    118
hold buffers at the top                     3.66%                  2.92% (779 cells)
==========================================  =====================  =====================

Flat setup is the slice's own worst path (``u_rank_list``), unchanged since the slice is run 73's.
The routed hold ECO's count did not fall: the hold stage now times the shift mode behind clock gates
and mended the two chain heads that were short of zero, but its margin is 3 ps, and the ECO's
10 ps margin finds the rest on the routed wires. A shift-mode hold repair at 10 ps on this top's
global routes found 1,554 endpoints under the margin (run 73's ECO mended 113, this run's 118) and
stopped at its buffer limit after 916 buffers, so the top keeps its margin before routing.

Second pass (feef466)
---------------------

The west buffer is mirrored, so that its input faces the centre as on the east side. The tree's
routing then left no shape of the H below M6 (``route_tree: 0 shapes of the H below M6``), with a
tap spread of 0.3 ps at the tree stage. The pass was stopped in detailed routing, because a reading
of its database found the 16 revision tie cells without supply connections: the top's floorplan
had marked them do-not-touch before the grid stage's ``global_connect``, which passes over such a
cell. Commit 77610a2 marks them in the spare stage after ``global_connect``, as the spares are.

Third pass (77610a2, then 9e7590c)
----------------------------------

The H-tree stage crashed twice at the same place (signal 11 in ``worst_slack_scene``). A copy of the
stage that printed the corner list before the stage's timing report showed
``slow 1.97e-10 fast 1.30e-10``: a loop at the script's level took ``corners`` as its variable and
overwrote the list, and the timing report, which since this branch reads that list, looked up a
corner named by a number. The loop variable has another name in 9e7590c, and the pass ran again
from the tree stage to the final stage and the views (10:39 to 11:24, six threads)::

  final: 0 shapes of the H below M6 away from its pins
  final: slow port skew 7.8 ps over 114 port registers, u_credit_output.crd_valid$_SDFFE_PP0P_/CLK at 373.6 ps against the spine's mean 381.4 ps
  final: fast port skew 6.6 ps over 114 port registers, u_credit_output.port_data[22]$_DFF_P_/CLK at 219.3 ps against the spine's mean 225.9 ps

==========================================  =====================  =====================
Figure                                      Run 73                 Run 75, third pass
==========================================  =====================  =====================
port skew, SS and FF (final stage)          40.7, 26.5 ps          7.8, 6.6 ps
flat skew, SS and FF                        78.6, 41.7 ps          39.6, 26.5 ps
insertion, SS and FF (flat)                 446.2, 268.0 ps        431.3, 259.3 ps
tap spread, SS and FF (flat)                2.1, 1.9 ps            1.4, 1.1 ps
top's setup SS, hold FF (final stage)       +32.0, +3.5 ps         +33.8, +3.4 ps
routed hold ECO, shift-mode endpoints       113                    115
hold buffers at the top                     963 cells, 3.66%       813 cells, 3.06%
==========================================  =====================  =====================

The flat figures are ``make check-clock-targets`` on this top's netlist and parasitics with run 73's
slice. The top's sign-off on this pass started at 11:24 with five cores. When this record was
written it had passed 25 checks (placement, grid, size, structure, design, crossings, equiv, rtl,
gatesim, bench, coverage, electrical, parasitics, slack, corners, routing, macros, power, ir,
exceptions, constrained, clocks, sdc, lvs and lock), ``rebuilt`` had failed since that build made no
hand-off set, and ``drc`` and ``mutants`` were still running, so the run gives no verdict.

The top's sign-off of the first pass failed on the missing final database. The slice views of every
pass are release 1.2's, and so are the committed views, so ``rebuilt``, ``levels`` and ``record``
cannot pass on this run in any case.
