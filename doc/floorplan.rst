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
