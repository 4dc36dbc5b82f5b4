Floorplan
=========

The block is a rectangle with a vertical spine at its centre and two slices on each side.
The east slices are placed as drawn (R0) and the west slices are mirrored about the vertical axis (MY), so that every slice's pins face the spine in the same order from south to north.
Every size below follows from the synthesized netlists, and the flow derives it again in each run.
The figures in this chapter come from the runs named in the run records, on the RTL of that day, and rest on the register file's typical view, so the timing figures are estimates.

Slice
-----

The slice's outline is 103.68 x 108 um, the one that release 1.1 handed over, and the floorplan stage holds it fixed, because the top and the chip place the slice by its pins.
Its height is fixed by the top's plan, and its width was sized in release 1.1 from the cell area at 56% utilization, as below.
The flow counts every flop at the area of its scan twin (``SDFHx1`` for ``DFFHQNx1``), because the flops are swapped after the floorplan.

=====================================  ===================  =============================================
Quantity                               Value                Source
=====================================  ===================  =============================================
cells after synthesis                  39,731               synthesis of the slice, release 1.1 (run 64)
flops                                  4,729                as above
cell area with scan twins              5,103.5 um2          as above
growth to the routed area              6%                   5,443 um2 routed in run 64, 6.6% above synthesis
macro area                             842.7 um2            three ``fakeregfile_128x64`` of 8.36 x 33.6 um
core area at 56%                       11,165 um2           (5,103.5 x 1.06 + 842.7) / 0.56
core height                            107.46 um            108 um less one row (0.27 um) at the north and south edges
core width                             103.90 um            core area over core height
die                                    103.68 x 108.00 um   width rounded to the nearest 1.728 um; the core spans it
=====================================  ===================  =============================================

The core runs to the west and east edges, since the slice's pins and M5 supply pins need no ring, and keeps one row's height at the north and south edges; with no margin there the outer M1 rails lie half outside the outline and the grid stage stops (run 65).
The core was sized for the routed cell area rather than the synthesized one, so that utilization after routing, cells and macros over the core, lands near 56%.
Rounding the width to the nearest step kept the die at 103.68 um, so the core is 103.68 x 107.46 um (11,141.5 um2), and runs 65 and 67 measured 56.31% after routing.
Release 1.2's grant check adds 69.8 um2 of synthesized cells (5,173.3 um2 with scan twins, 40,496 cells, 4,791 flops), for which the floorplan stage printed about 56.8% after routing; runs 69 and 71 measured 57.08% in the same core, and run 72, with the routed slice's area recovery (implementation chapter), measured 56.87%.
The width is rounded to a multiple of 1.728 um, which is a whole number of placement sites (0.054 um) and of M5 tracks (0.048 um), so that a slice can be placed on track at the top.
The first estimate of the plan was 60 x 108 um for 24,000 cells. With ``RANK_DEPTH`` at 16 the slice holds 39,870 cells, and at 32 it held 56,347 (138.24 um wide, run 02c).

The three register files stand in one column, flush with the east edge of the core, away from the spine.
The state word's macro is in the middle and the two bitmap halves are below and above it.
The macros abut, so the column is 100.8 um tall and leaves rows above and below it.
Each macro is in orientation R0, so its pins, which are all on its west edge on M4, face the logic and the spine.
Each macro's y is on a 48 nm step, which puts its pins on the M4 tracks.

A hard placement blockage keeps cells 2 um west of the column and 0.54 um above and below it, so that the macros' pins can be reached.
The rows are cut around the column with the same margins, and well taps (``TAPCELL_ASAP7_75t_L``) stand every 25 um along each row, with one at each row end.

Slice pins
~~~~~~~~~~

Every port is on the west edge on M4, in groups that follow the data flow from south to north.
Within a group the pins are in name order and spaced evenly, each on an M4 track.

============  ===============  ===================================================================================
Group         Edge share       Ports
============  ===============  ===================================================================================
ring          0.02 to 0.22     ``ring_clk``, ``ring_reset``, ``ring_in_*``, ``ring_out_*``, ``scan_in[7]``, ``scan_out[7]``
test          0.23 to 0.31     other scan bits, ``scan_en``, ``test_mode``, ``node_id``, ``core_reset``
intake        0.32 to 0.49     ``hdr_*``, ``nack_pop``, ``done_pop``, ``grant_pop``, ``intake_ready``
clock         0.50             ``clk``, at the midpoint of the edge
credit        0.52 to 0.98     ``nack_*``, ``done_*``, ``grant_*``, ``budget_return``
============  ===============  ===================================================================================

The header inputs and the queue credits sit beside the intake, and the request and grant outputs sit beside the ranked list, which the placer pulls toward the spine edge.
The ring pins are at the south end, nearest to the ring's path along the spine.

Slice power grid
~~~~~~~~~~~~~~~~

============  ===========================================================================
Layer         Use
============  ===========================================================================
M1, M2        rails along the rows, 18 nm wide
M5            straps 0.12 um wide, VDD and VSS 0.192 um apart, every 2.16 um from 1.62 um off the west edge, over the whole slice
============  ===========================================================================

The M5 straps are the slice's supply pins.
Over the macros they cross the macros' M4 supply bars, and vias join them there.
The M2 rails in the rows above and below the macro column tie those straps to the rest of the grid, so each supply is one connected grid within the slice.
The slice routes signals on M2 to M5.

Top level
---------

=====================================  ===================  ================================================
Quantity                               Value                Source
=====================================  ===================  ================================================
cells after synthesis (spine)          14,244               synthesis of the top (runs 03 and 06), slices as black boxes
spine width                            31.104 um            about 30 um, 18 x 1.728 um
channel between north and south        10.032 um            10 um, rounded to the M4 pitch for the north slices
die                                    238.46 x 226.26 um   2 slices and the spine wide, 2 slices and the channel tall (run 06)
=====================================  ===================  ================================================

Run 03 placed the 138.24 um slice of run 02c in a die of 307.58 x 226.26 um.

The die's height is rounded up to whole rows (0.27 um).
The north slices stand at y = 118.032 um, a multiple of 48 nm, so their M4 pins are on the top's tracks.
The channels carry no rows and no cells.
Rows exist only in the spine, and two rows are left free at its south and north ends, under the ports.

================  ==========  ===========  ==============
Instance          Side        Level        Orientation
================  ==========  ===========  ==============
``u_slice0``      east        south        R0
``u_slice1``      east        north        R0
``u_slice2``      west        south        MY
``u_slice3``      west        north        MY
================  ==========  ===========  ==============

Top-level ports
~~~~~~~~~~~~~~~

The ports are on M5 at the spine's ends, on every second M5 track (96 nm apart).
At the south end they run from west to east as ring ports, test and reset ports, ``clk``, and the header link.
At the north end are the credit ports, centred on the spine.
The south end holds 308 ports in about 29.6 um, which sets the spine's width at a little over 30 um.

Top-level power grid
~~~~~~~~~~~~~~~~~~~~

============  =========================================================================================
Layer         Use
============  =========================================================================================
M1, M2        rails along the spine's rows
M5            straps 0.12 um wide every 2.16 um, in the spine
M6            straps 0.288 um wide every 4.32 um, across the whole die; over a slice they land on its M5 pins
M7            straps 0.544 um wide every 8.64 um, across the whole die
M8, M9        mesh of 1.6 um straps every 25 um, power only, fed from the bumps
============  =========================================================================================

The M6 to M7 vias use a cut pitch of 78 nm and the M8 to M9 vias one of 114 nm, because the kit's rules reject pdngen's default arrays there.
The top routes signals on M2 to M7.
The static drop is shared as 1% in a slice and 2% at the top.

Clocking plan
-------------

The ``clk`` port is at the spine's south end, about 2 um east of the die's centre line.
The H-tree trunk runs north along the centre line to the die's centre, crosses the spine, and runs along both spine edges to one tap for each slice at the midpoint of its spine-facing edge.
No cell stands in a strip 2.4 um wide under the trunk, from the third row to 1.5 um below the die's centre (a placement blockage in the floorplan): the routing blockages below M6 that keep the trunk on M6 and M7 leave a cell there no pin access (run records 61 and 62).
The taps are therefore at the slices' ``clk`` pins, at y = 54 um for the south slices and y = 172 um for the north slices, on the spine's two edges.
Every register of the spine is clocked from the leg of the slice whose quarter of the spine it lies in, through a conventional tree of its own behind a delay line.
The spine's rows stop 2.05 um short of its edges beside the slices (the tap cells' halo), so the H-tree's leg buffers stand 4.4 um inside the taps, clear of the M7 supply straps (run record 32).
Inside a slice the tree starts at its ``clk`` pin, in the middle of its west edge.
``ring_clk`` enters beside ``clk`` and gets a conventional tree to each slice's ``ring_clk`` pin at the south end of its edge.

Insertion delay budget
~~~~~~~~~~~~~~~~~~~~~~

The specification allows 595 ps at SS from the ``clk`` port to the latest register of the block.
Every slice register lies behind two trees in series, the H-tree from the port to the slice's tap and the slice's own tree from its ``clk`` pin, so the budget is split between them.

The H-tree has four stages of ``BUFx12``: the root beside the port, the centre, one at each spine edge and one at each tap.
Its nets are on M6 and M7 at three times the minimum width, where the 111 um trunk and the 118 um legs add little wire delay, so each stage costs about 35 to 40 ps at SS.
The slice's tree is built by the tree builder from the slice's ``clk`` pin with ``BUFx12`` only, and spans a slice of 104 by 108 um in six to seven levels.
Its latest register depends on the farthest corner from the pin, which is the register-file column on the east edge.

====================================  ===========  ========================================================
Part                                  Budget (SS)  Basis
====================================  ===========  ========================================================
H-tree, port to tap                   290 ps       four ``BUFx12`` stages on M6 and M7
slice tree, pin to latest register    290 ps       the slice's tree after routing, with the register files on leaf buffers of their own
margin                                15 ps        the step from the estimate before routing to extraction
total                                 595 ps       the specification's insertion delay
====================================  ===========  ========================================================

The H-tree stage fails when the taps arrive later than 595 ps less the margin and less the slice's latest register, so the split is held in every build.
With the tree on M6 and M7 the taps came in at 157 to 158 ps at SS at global route, and the latest slice register at 448 ps (run record 54), well inside the split, so no trunk repeater is needed.
On the routed and extracted top the taps arrive at 161.7 to 163.0 ps at SS, and the latest register of the block at 446.5 ps, flat (run 68).
The spine's registers are balanced to the slices' own insertion, so they move with the slice's tree.

Scan chains
-----------

Flops are swapped for their scan twins after the floorplan and stitched by location after global placement.
Each chain holds flops of one clock, and the flops of a clock are ordered along 10 um bands in alternating directions and cut into chains of equal length.
A synchronizer's first and second stage stay together in that order, so no chain ends on a first stage.
``SDFH`` has only ``QN``, so every stage inverts.
The order of each chain is written to ``scan_chains.txt`` beside the placed database.

===========  =============  =================  ================================
Level        Clock          Chains             Flops each (runs 04 and 03)
===========  =============  =================  ================================
slice        ``clk``        bits 0 to 6        660 or 661
slice        ring_clk       bit 7              106
top          ``clk``        bits 32 to 34      1,051
top          ring_clk       bit 35             208
===========  =============  =================  ================================

The reset synchronizers' flops have an asynchronous clear, have no scan twin, and stay out of the chains.

Spare cells
-----------

Both levels carry spare cells, so that a change found after the base layers are made can be built in the routing metals alone.
They stand in groups on a regular grid over each level's rows, and each group holds two tie cells, ten logic cells and a flop.
The groups are placed by ``flow/common/spare_cells.tcl`` in a stage of their own between the power grid and the scan swap, so that placement, the trees and every repair see them as fixed cells.

Where changes land
~~~~~~~~~~~~~~~~~~

A late change is most likely in the units that hold the protocol's rules and the register map, and least likely in the memories and the ranked list's sort network.
The grid gives each of these units groups of its own, found from where the routed layout of release 1.2 (run 73) places the units' registers.

==============================  ==================================================  =========================================
Unit                            Registers placed (run 73)                           Groups
==============================  ==================================================  =========================================
update engine                   south and centre, x 27 to 91, y 9 to 49             columns 1 to 3, rows 0 and 1 (six groups)
NACK coalescer                  west, x 9 to 22, y 19 to 66                         column 0, rows 1 and 2
ranked list                     north, x 26 to 86, y 53 to 104                      columns 1 to 3, rows 2 and 3 (six groups)
slice output                    west edge, x 1 to 21, y 45 to 100                   column 0, rows 2 and 3
register node and ring node     south-west corner, x 0 to 9, y 3 to 32              column 0, rows 0 and 1
header distributor              spine, y 35 to 164, beside the slices' header pins  rows 1, 2, 5 and 6, both columns
four-way pick, credit output    spine, y 55 to 222                                  rows 2 to 7, both columns
grant budget                    spine, x 121 to 129, y 25 to 33                     east column, rows 0 and 1
ring controller, register node  spine's south end, y 3 to 40                        rows 0 and 1, both columns
==============================  ==================================================  =========================================

The first five rows are the slice's, in slice coordinates (um), and the rest the spine's, in die coordinates.
Columns count from the west and rows from the south.

Mix
~~~

A group holds the gates that small changes are made of, in the sizes and threshold flavours that the routed netlists use most, so that a spare cell behaves like the cells around it.
The design has no multiplexer cell, since synthesis maps every multiplexer into AND-OR gates, so the AND-OR gate ``AO22x1`` with an inverter serves as one.
The flops are the design's own scan flop; the top's four reset synchronizer flops with an asynchronous clear get no spare, since the reset control is not expected to change.

========  =======================  ==============================  =========================  =====
Kind      Cell                     Slice, routed (run 73)          Spine, routed (run 73)     Group
========  =======================  ==============================  =========================  =====
NAND2     ``NAND2x1_ASAP7_75t_R``  3,523 of 3,603 two-input NANDs  1,590 of 1,640             2
NOR2      ``NOR2x1_ASAP7_75t_R``   1,162 of 1,236                  203 of 215                 2
inverter  ``INVx1_ASAP7_75t_R``    3,009 of 3,407 inverters        1,893 of 2,173             2
buffer    ``BUFx2_ASAP7_75t_L``    2,747 of 3,684 data buffers     783 of 1,388               1
AND-OR    ``AO22x1_ASAP7_75t_R``   165 (and 3,102 ``AO21x1``)      20 (and 445 ``AO21x1``)    1
XOR       ``XOR2x2_ASAP7_75t_R``   633 (and 673 ``XNOR2x2``)       100 (and 268 ``XNOR2x2``)  1
flop      ``SDFHx1_ASAP7_75t_L``   4,791 of 4,791 flops            3,360 of 3,365 flops       1
tie low   ``TIELOx1_ASAP7_75t_L``  1                               38                         1
tie high  ``TIEHIx1_ASAP7_75t_L``  1                               11                         1
========  =======================  ==============================  =========================  =====

Data buffers are the buffers other than the clock trees' ``BUFx12``.
A group is 1.254 um2, in two rows of cells 2.7 um wide.

Groups and reach
~~~~~~~~~~~~~~~~

=================  ======  ==============================  ==============  ===============================
Level              Groups  Grid pitch                      Spare cells     Farthest row site from a group
=================  ======  ==============================  ==============  ===============================
``message_slice``  4 x 4   25.9 x 26.9 um, over the core   192, 20.06 um2  26.5 um (the west edge)
``clownfish_gs``   2 x 8   15.6 x 28.1 um, over the spine  192, 20.06 um2  21.8 um (the spine's west edge)
=================  ======  ==============================  ==============  ===============================

The stage prints the farthest site of any row from the nearest group's centre, measured along x plus y, which is the length of a new wire before detours.
Each group moves from its grid point to the nearest free place clear of the macros and their halos, the placement blockages (the register files' column at the slice, the trunk's strip at the top), the tap cells, and at the top a clearance of 6 um round each place where the H-tree stage puts a buffer (the slices' clock pins, the H's centre and the spine's edges at the centre's height).
The top has rows only in the spine, so the slices and the channels get no spare cells.

A slice's spares are 160 logic gates and 16 flops; every cell has one group within 27 um and the four groups of its grid cell within 53 um.
That is sized for the changes that a metal revision can carry: a register's reset value (one or two gates a bit), a counter's saturation (an eight-input AND as a tree of NANDs and NORs and one gate into the enable, about eight gates), a field of one register (a flop and an AND-OR a bit), or a missing term in one condition.
Release 1.2's grant change could not have been one: it added 765 cells and 62 flops to the slice (run record 69), and its compare alone, ``p + waiting < g`` on 13 bits with its register, maps to 118 two-input gates and a flop (NAND, NOR, inverter and XOR only, by Yosys and ABC), the logic of twelve groups.
A change of that size needs new base layers, and the grid does not try to cover it.

Connections
~~~~~~~~~~~

Every input of a spare cell is tied to a tie cell of its own group, on the nets ``spare_C_R_low`` and ``spare_C_R_high``, so that a metal change reconnects a pin by cutting a short wire within its group.
Each input sits at the value that does not control its gate (high at a NAND, low at the other gates), so that a gate can be used through one input with the others left tied.
The outputs are left unconnected.
Instances are named ``spare_C_R_KIND`` (``spare_2_1_nand2_0``, ``spare_2_1_flop``), for column C and row R of the grid.

A spare flop's D, SI and SE are tied low, so that it is a plain flop once D is reconnected, and its clock pin is on the level's ``clk``.
The tree builder then hangs the 16 spare flops of a level on its leaves like every other register, so they take part in the balance and need no clock change in an ECO.
A tied clock was rejected because sign-off's timing checks require a clock at every register, and because a change would then have to join a leaf net in metal and load it beyond its balance.
No spare flop is on the ring clock; a change in that domain moves a spare flop's clock pin to a leaf of ``ring_clk`` in metal, where the 4 ns period leaves room for the skew.
Spare flops stay off the scan chains: their scan inputs are tied, and a flop that an ECO puts to use is then one flop outside the chains, which the scan shift checks do not see.

Keeping them
~~~~~~~~~~~~

The spare cells and their tie nets are marked do-not-touch when they are placed, and their placement is ``FIRM``.
The database refuses to resize, remove or reconnect a do-not-touch instance and to reconnect a do-not-touch net, so a repair, a resize or an area recovery that reached one would stop with an error instead of changing it, and a metal-only change lifts the mark on the cells and nets that it uses.
The resizer's repairs pass over them, and so does the top's repair of tie cell fanout, which would otherwise give every spare input a tie cell of its own.
None of them lies on a timed path, since every input is constant, so the routed ECOs never choose them.
The spare flops are marked only once the tree is built (in the slice's clock tree stage and the top's H-tree stage), since the tree builder moves their clock pins to its leaves.
The scan swap takes plain flops alone and the stitch passes over ``spare_*``, so the spare flops keep their names and stay off the chains.
The floorplan check holds every spare cell to the plan: the count per level, ``FIRM``, every input on a spare tie net, the flops' clocks from ``clk``, and the mark on every cell but the flops.

The spares count in the slice's utilization: 20.06 um2 is 0.18 points of the core, which takes release 1.2's 56.87% to 57.05%, over the specification's 57% unless the cells are paid for elsewhere.
Area recovery in the tree stage freed 61.6 um2 in run 76, where the routed slice with its spares, the global route's shift-mode hold buffers and the hold ECO's delay cells came to 56.96%, within the specification's point but with 0.04 points to spare.
Run 81, release 1.3's build, made the same slice: 56.96%.

.. figure:: images/message_slice_routed.png

   ``message_slice`` after routing in run 81: registers blue, logic green, the 16 spare cell groups orange, the register-file column dark grey at the east edge with its halo hatched, and the pins red at the west edge.

Sign-off
~~~~~~~~

The checks that read the netlist or the placement were run on a trial: a copy of run 73's final slice database with the 16 groups put into its filler space, their flops on the nearest leaves of the built tree, and their wires not routed.
None of them needs a listing for the spare cells.

=============  ======  ============================================================================================
Check          Result  What it sees of the spare cells
=============  ======  ============================================================================================
placement      pass    192 more placed cells (42,045), 20.06 um2 more cell area, utilization 57.05% against 56.87%
structure      pass    nothing: an open output is no finding, and a tied input is no constant output or undriven net
equiv          pass    nothing: it compares the same 4,791 registers, since no spare cell reaches an output or register
crossings      pass    nothing: a spare flop's inputs are tied
constrained    pass    the same 20,034 timed endpoints as run 73, since a tied input starts no path
gatesim        pass    24 of 24 runs; the spare cells hold their tied values
=============  ======  ============================================================================================

The spare flops must be clocked for ``constrained``: the flow's own check of the constraints (``check_setup``, as in sign-off) found 16 unclocked register clock pins when their clocks were tied.
The checks that read the routed wires (routing, parasitics, power, DRC and LVS) see the tie nets as ordinary nets, which the flow routes; the trial did not route them, and those checks were not run on it.
