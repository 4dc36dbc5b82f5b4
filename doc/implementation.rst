Implementation
==============

Both levels are built by the same sequence of stages, each a Tcl script that reads the previous stage's database and writes its own.
Synthesis and the floorplan are described in the floorplan chapter, and the stages below start from the placed database.
``make slice-backend`` and ``make top-backend`` run them, and ``make signoff`` runs both levels from a clean checkout and then sign-off and the project's own checks.
A stage is redone when the content of one of its scripts or inputs changes.

Slice
-----

Placement repair
~~~~~~~~~~~~~~~~

The functional constraints hold ``scan_en`` and ``test_mode`` low, and the resizer leaves a net that case analysis holds constant alone.
The first electrical repair after global placement therefore runs with that case analysis lifted, so that ``scan_en`` (4,776 scan flops and the register files' enable gating) gets its buffer tree (run record 53).
Every port that switches then gets a ``BUFx2_ASAP7_75t_R`` beside its pin: ``buffer_ports`` for most, and ``insert_buffer`` for the inputs under case analysis, which ``buffer_ports`` skips.
A port without a load, or one driven by a tie cell, gets none.
The same stage serves the top.

Clock tree
~~~~~~~~~~

The slice's tree starts at its ``clk`` pin in the middle of the spine-facing edge and uses ``BUFx12_ASAP7_75t_L`` alone, with the clock wires estimated on M5.
The tree builder would put the register files on a macro tree of their own, clocked well ahead of the flops, so their six clock pins are taken off the net before the tree is built.
Afterwards each register file gets a ``BUFx12`` of its own beside its clock pins, fed from the same net as the nearest register leaf, so that it sits at a leaf's depth without loading one (run record 51).
``ring_clk`` gets its own small tree.
The 16 spare flops, whose clock pins the spare cell stage put on ``clk``, are sinks like every other register, and the stage marks them do-not-touch once they hang on their leaves (floorplan chapter, spare cells).

The tree builder puts the 40 clock gates on its macro tree, balanced so that the gated registers arrive with the rest.
Each gate is therefore clocked one gate delay and a short subtree, about 85 ps, ahead of its registers, and its enable loses that time.
Setup repair after the tree recovers it, and the functional and the shift mode then each get a hold repair in a session of their own.
The kit's hold delay cells (``HB1xp67`` to ``HB4xp67``), which the platform bars, are allowed for hold repair alone.

From the tree stage on, the placement estimates take the kit's signal wire capacitance raised by 20%.
With the kit's value, the Steiner estimate missed the detours and pin access of the routed wires, and the tree stage saw run 73's worst setup endpoints 33 ps better on average than extraction did, and the same-slot loop 40 ps better.
Placement keeps the kit's value, because its buffering for slew grew the cells by 113 um2 with the raised one.

The shift mode's hold repair lifts the case analysis on ``scan_en``, as the routed hold ECO does, because the timer passes no rising edge through a clock gate whose SE is held at 1 and would leave every register behind the 40 gates untimed.
The lifted case analysis also times the D inputs in the shift mode, and the session has the fast corner alone, as sign-off and the hold ECO do.

Routing
~~~~~~~

Signals route on M2 to M5 and the clock on M4 and M5.
The global router's layer adjustments (0.55 on M2, 0.45 on M3, 0.2 on M4 and M5) keep it from filling the lower layers first, which otherwise left the detailed router most of its violations on M2 and M3 (run record 24).
The global routes come within a few picoseconds of extraction on the worst setup paths (0 ps on average over run 73's 100 worst endpoints, at most 20 ps), far closer than the placement estimates.
Setup is therefore repaired again on them with a 20 ps margin, mostly by threshold swaps, and a second session repairs the shift mode's hold there to 10 ps, timed as the routed hold ECO times it.
Only the nets that repair and legalization change are routed again.
After detailed routing the rows are filled with decaps and fillers of all three threshold flavours, because the legalizer fills beside each cell with its own flavour.
The kit's technology LEF has no antenna rules, so the antenna check has nothing to find.

ECO
~~~

Setup that the extracted wires still miss is repaired on the routed database by ``flow/backend/eco.tcl``.
It swaps the LVT and RVT cells of every failing path to their SLVT twins, which share the footprint and the pin shapes, so no wire changes, and it leaves the clock tree as it was built.
The list of swaps is applied to the routed database by ``flow/backend/eco_apply.tcl`` in a session of its own, because a session that has extracted parasitics writes the database without the router's patch shapes.
The rows are filled again afterwards (run record 28).

Area recovery
~~~~~~~~~~~~~

Repair sizes drivers for its worst paths, and many of them end on paths with a wide setup margin, so ``flow/backend/area_recovery.tcl`` runs in the tree stage, after its setup repair and before its hold repairs, which then cover any hold path that a smaller cell shortens.
It takes each cell whose pins have 60 ps of setup slack or more at SS and whose function and flavour come in a smaller size, and gives it the smallest size with which:

- its own pins keep 40 ps of setup slack at SS, which covers the step from the tree stage's estimates to extraction (at most 37 ps over run 73's 2,000 worst endpoints);
- the loads of its output see no slew over 200 ps at SS (the kit's limit is 320 ps);
- the pins of the nets that drive it keep their setup slack, or at least 40 ps (a smaller cell's input is usually lighter, but a ``BUFx3``'s input is heavier than a ``BUFx16f``'s);
- the outputs of the cells that it drives keep their setup slack, or at least 40 ps, since OpenSTA carries the slowest input slew of a cell to its output.

Every candidate takes its smallest size at once, and the wires are estimated again and the timer updated once a round; a cell whose checks then fail goes one size up, back to its own size at the end of its list.
A trial of one cell at a time took an update of the required times for each trial, over 20 minutes for 2,000 cells.
The wires must be estimated again after a swap, because a swap leaves the estimated wires of the cell's nets out of the timer: without it, a ``BUFx2`` on a path at -33.2 ps read +7.4 ps after a swap to ``BUFx10`` and back.
The clock tree, the hold buffers, flops, clock gates, cells on a net that reaches a port, cells with a pin that no path times, and every instance marked do-not-touch (the spare cells) are left alone.

The buffer trees of ``scan_en`` and ``test_mode`` are constant in both modes' constraints, so no path times them, and the placement stage's repair had built them of ``BUFx16f`` and ``BUFx12f`` cells.
They take the smallest size with which their loads see no slew over 200 ps, with the case analysis lifted while they are sized, and the buffer at each port stays.

Release 1.2 recovered area on the routed slice instead (run record 72), which cost a second detailed route of the changed nets, about 50 minutes of a clean build.

Final stage and views
~~~~~~~~~~~~~~~~~~~~~

The final stage writes the database, DEF and netlist, extracts parasitics with the platform's rules (the kit has one set, so both corners read the same SPEF), and reports timing, the clock tree and the hold buffers.
The GDS is streamed by KLayout from the final DEF with the cells' layouts, and the register file, which has no layout, stays an empty cell.

The views for the top are a LEF abstract and one Liberty model for each corner, each written in an OpenROAD session that has only that corner loaded.
With several corners loaded, the fast view would get the slow clock-to-output and hide hold misses at the top.
The views are written from the functional SDC without ``set_driving_cell``, which the timing model would otherwise add into every arc, and without the case analysis of the scan enable, so that they keep the scan arcs that the top's shift mode times.
The abstract's supply pins keep only their shapes on the supply pin layer (M5 at the slice): the grid generator puts every supply shape that touches the outline into the supply pin, and at the slice's west and east edges, which the core reaches, those are the ends of the M1 and M2 rails, which lie under the abstract's obstructions instead (run record 68).

Top level
---------

H-tree
~~~~~~

``flow/backend_top/htree.tcl`` builds the clock tree of the top from its placed database, and first removes any tree that an earlier run built.
It finds the ``clk`` port and the four slices' clock pins by query, puts a root buffer beside the port, one buffer at the die's centre, one at each spine edge and one at each tap, all ``BUFx12``, and gives the trunk and the H a rule of three times the minimum width and spacing on M6 and M7 (0.096 um, since the deck forbids even multiples of 32 nm).
The detailed router has no layer range for a net, so routing blockages below M6 along the trunk, the crossbar and the tap nets, each stopping 1 um short of the nets' pins, keep the H on M6 and M7.
Along the trunk they block M5 a micron to either side and M3 over the trunk's width, which takes the pin access of any cell beneath: with cells there the detailed router kept 10 to 16 M2 shorts for 45 iterations (runs 59 and 61).
The floorplan therefore places a placement blockage 2.4 um wide under the trunk, from the third row to 1.5 um below the H's centre, and the top then routed clean in eight iterations (run 62).
The crossbar is held to the M6 track nearest the centre buffer's output by M6 blockages on both sides of it, so that its halves and the centre's via stack share one track (run 66).
Blockages do not keep other nets off the held track itself: in release 1.2's layout a signal net and a grant queue's clock net took it, and the router moved the crossbar to another track with jogs below M6 (run 69).
The detailed routing stage therefore routes the H's nets first and alone, with every other net's guides put aside, and then routes every net with the H's wires in place; the router leaves existing wires alone in its first three iterations (run 70).
The root's via stack lands on M6 at the centre buffer's input, on the crossbar's held track and 0.57 um west of the output, so the crossbar's west half must step off that track near the centre.
In release 1.2's layout and in run 75 the router stepped on M7; in run 80 it stepped on M5, 4.7 um from the centre, and the final stage stopped on the H's layer check.
For the H's own pass the stage therefore also blocks M5 along the crossbar, a micron to either side and a micron short of its pins, and removes that blockage before the pass over every net, since a band across the spine would cut every vertical M5 route there; the step is then on M7 (run 80).
Every leg from the centre to a tap has the same buffers and, by symmetry, the same wire.
The legs stand clear of the M7 supply straps, which the global router would otherwise share with M4 and M5.
The stage fails when the taps arrive later than the insertion budget of the floorplan chapter leaves them, and writes the tree's cells and figures beside the database; ``make top-htree-repeat`` builds the tree a second time from the same placed database and compares the two.

The spine's registers are grouped by quarter: a register or a clock gate faces the slice whose quarter of the spine it lies in, split at the centre line and at the centre's height, and hangs on a feeder buffer under that slice's leg at the tap's height.
A clock gate counts at the centroid of the registers that it drives, because the tree builder moves each gate there.
Every group then passes the same stages and wires of the H as the slices' taps, so the balance that it gets on the placement estimate holds on the routed wires.
Each group has its own root at its sinks' centroid, fed through a delay line of ``BUFx2`` cells that the script sets so that the group's mean arrival meets the taps' mean plus the slice's own insertion delay.
Up to three buffers of a line come in the RVT flavour, each about 5 ps slower at SS than a whole LVT buffer's 18 ps, so that a group lands within about 3 ps of its target, and the line's buffers are legalised before each estimate.
Clock gates and registers get separate groups, so that each can be delayed on its own.
The tree builder balances a gated group's tree to its gates' clock pins and not to the registers behind them, and a gate with fewer registers drives a lighter subtree of the same depth, so on release 1.2's placed top the registers behind the queues' smallest gates came up to 12 ps before their group's mean.
Before the delay lines are set, each gate's subtree therefore takes the threshold flavours, which share the footprint, whose measured arrival lies nearest to the group's mean: an RVT first level adds about 7 ps at SS and an SLVT one takes about 3 ps off, and the deeper level as much again.
Each of the nine settings is timed on every gate at once, since one subtree's flavours hardly move another's registers, and a gate keeps the LVT flavour unless another setting comes 2 ps nearer.
The trees below the group roots, the clock gates' outputs and ``ring_clk`` are built by the tree builder on the nets that the script lists.
The spine's 16 spare flops are grouped by place like its registers, and are marked do-not-touch once the tree is built.

In release 1.2 the spine's ends beyond the taps and a band at the centre formed a core group on the trunk, with one root at the centroid of all three and its clock gates placed where they stood before the tree builder moved them (run record 74).
Its tree reached the ends over 100 um of wire that the tree builder's balance did not include: the registers behind a leaf buffer that the stage had moved to the south end came 20 ps late, the reset synchronizers among them, and two gates that the tree builder had hung on a clone of the root, which the stage folded back onto the root's net, came 30 ps early.
A core group kept to the centre band still arrived 16 ps after the faces once routed, since the placement estimate overstates the H's wide wires along the legs, which the faces pass and the core did not.

The tree builder places a leaf buffer at its branch point in the tree's topology, which can lie far from every sink that it drives: in release 1.2's layout one leaf buffer of the core group stood at the die's centre and drove nine registers by the ports 112 um away, whose clock pins then read a slew of 127 ps at TT against sign-off's 60 ps (run 70).
The stage therefore moves a leaf buffer of a group's tree whose nearest sink lies beyond 30 um to its sinks' centroid, with the dummy loads that the tree builder hung on it, before legalisation and before the delay lines are set; with the groups by quarter no leaf buffer lies that far (run record 74).

Routing and final stage
~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, and the clock's inner nets on M6 and M7 alone.
M8 and M9 carry only the supply mesh.
Hold is repaired after the tree with a 3 ps margin and again on the global route's parasitics with 5 ps, the gap between those estimates and the extraction in run 32.
The hold stage repairs the functional mode first and then, in a session of its own (``flow/backend_top/hold_shift.tcl``), the shift mode with the case analysis on ``scan_en`` lifted, as the hold ECO below does, since OpenSTA passes no edge through a clock gate whose SE is held at 1 and would leave every register behind the spine's gates untimed.
The functional session has already taken the D paths, which the lifted shift mode times alike, to the same margin, so the shift session mends what only the shift mode has, the scan inputs' paths to their chain heads, which the functional mode holds at 0: on release 1.2's placed top two chain heads behind the ring node's gates were up to 37.1 ps short at SS and 31.1 ps at FF, and one hold buffer each left the shift mode's worst hold at +11.5 and +3.0 ps (run record 74).
Paths that the extraction still finds short of hold are slowed on the routed database by ``flow/backend_top/eco.tcl``, which swaps their data cells to a slower flavour (SLVT to LVT, LVT to RVT) as long as setup at SS keeps 10 ps; the swaps are applied by the same ``eco_apply.tcl`` as the slice's.
The shift mode then gets the slice's hold ECO (``flow/backend/hold_eco.tcl``) on the routed top, which also lifts the case analysis on ``scan_en``: until release 1.2 the top's hold stage timed only the functional mode, and sign-off found ``scan_in[32]`` 36.3 ps short at SS on run 62's layout.
The ECO gives each endpoint under 10 ps at FF on the extracted wires a delay cell beside it and routes the changed nets again incrementally; in run 73 it took 113 such endpoints, most of them chain paths and header paths that the stages before routing leave between their 3 and 5 ps margins and 10 ps.
A slew ECO (``flow/backend_top/slew_eco.tcl``) then gives each load pin over its Liberty slew limit on extracted parasitics a ``BUFx4f`` halfway between it and its driver: the hold stage's repair works on placement estimates with a 20% margin, and in release 1.2's layout a scan input's 170 um wire from its port buffer to its chain's head came out at 340 ps at SS against 320 ps once routed (run 71).
A driver's own pin over its limit stands for all the loads of its net, which then share one buffer halfway between the driver and their centroid: in run 72's first top the stage gave a scan input's port buffer its own output as the buffer's load, which left the net to slice 1's chain 3 without a driver, and ``check-scan-top`` found the broken chain.
The stage now fails when a net that it touched has other than one driver; ``make top-slew-eco-bad`` sees that check fail on such a buffer.
It runs in two sessions, one that extracts and lists the pins and one that inserts the buffers and routes the changed nets incrementally, since extraction drops the router's patches from the wires and the router then stopped on a broken net.
The final stage fills the rows, writes the database, DEF, netlist and one SPEF for each corner, reports each H-tree net's length by layer, and fails on H-tree wire below M6 away from its pins or on a pin over its slew limit.
A wire below M6 passes where the windows of 1.0 um around the net's pins cover all of it, so the via stacks at the pins and the 2.4 um stub between the clock port and the root buffer, 1.8 um apart, pass, and a wire that leaves those windows fails.
A shape below M6 may lie only within 1 um of the outline of a tree cell that its net joins, of a slice's clock pin or of the port: the via stacks and access stubs.
The GDS merges the slices' layout into the top's.
The top is floorplanned on the routed slice's views once they exist, so that the slice's LEF in the top's layout is the one that sign-off and integration read; before the slice is routed it is floorplanned on the placed slice's abstract.

ECO library
-----------

The hold ECO and the top's slew ECO, which add cells to a routed database, and the metal-only ECO below source one library, ``flow/backend/eco_library.tcl``.
For an ECO that adds cells it keeps every cell's placement status while the fillers come out and the global router runs incrementally, and locks every cell that stood before, so that legalization moves only the new ones.
For every ECO it destroys the wires of the nets whose pins changed, routes them again globally and in detail, and checks that each such net has one driver; ``make top-slew-eco-bad`` sees that check fail.
The incremental detailed route can stop with DRT-1231 on a pin of a net that the ECO did not touch, and a second route in the same session starts from a broken state (13,894 violations after its first iteration in run 88, against 373).
Both pins seen so far are scan pins of ``SDFHx1``, whose pin shape includes an M2 bar across the cell, and the first route had joined each net to that bar on M2 instead of at the pin's M1 access point.
The router divides the die into workers whose edges lie on the global-routing grid and shift from pass to pass, and a worker stops with DRT-1231 when it takes a pin that has no access point inside its box.
In both cases the existing wire ends on a grid line that the bar crosses by a few nanometres, while the access point lies on the other side (run record 89).
The library then adds the pin to ``STAGE_access.txt`` in the stage's results folder and fails, and make runs the stage again, up to three times while each run adds a pin, with those pins' nets routed anew along with the edited ones.
In runs 88 and 89 the slice's hold ECO and the top's each needed one such run.

Metal-only ECO
--------------

``flow/backend/metal_eco.tcl`` makes a small change on a level's final database in the routing metals alone.
The change is a text file with one statement a line, which ``flow/backend/eco_change.py`` writes from the base's final netlist and the changed netlist:

==================================  ====================================================================================
Statement                           Effect
==================================  ====================================================================================
``add NAME MASTER PIN=NET ...``     a cell of the changed netlist, made by the nearest unused spare of the master's function
``connect INSTANCE PIN NET``        the pin moves to the net, which is made if it does not exist
``disconnect INSTANCE PIN``         the pin is left open
``remove INSTANCE``                 the cell leaves the function: its outputs are left open, the cell stays
==================================  ====================================================================================

A spare is a cell named ``spare_*`` whose outputs drive nothing, and its function is its master's name without the drive strength and flavour (``NAND2xp5_ASAP7_75t_R`` and ``NAND2x1_ASAP7_75t_SL`` are both ``NAND2``).
An added cell goes to the unused spare nearest the centre of the pins on its nets, and a cell whose nets are all new goes after the cells that it joins.
Only pins change their nets: no cell is added, moved, resized or removed, and the fillers stay.
A spare's inputs that the change does not name stay on their tie cell's net.
The stage fails on a touched net with other than one driver, an open input of a used spare, a touched net left without a wire, or a change that names a cell, pin or spare that does not exist; a net that loses every pin is removed.
``make top-metal-eco-bad`` sees it stop before routing on a change that gives the credit valid port's net a second driver.
The touched nets alone are destroyed and routed again, globally in the router's incremental mode and then in detail, and the router's markers go to ``reports/metal_eco_drc.rpt``.
The level's final stage then writes the database, DEF, netlist and parasitics from the ECO's database, and the GDS and the views follow as in the main flow, in the folder ``metal_eco`` beside the base's.

``make slice-metal-eco ECO_CHANGE=FILE`` and ``make top-metal-eco ECO_CHANGE=FILE`` run the stage on the final build, or on the final database in ``SLICE_ECO_BASE`` or ``TOP_ECO_BASE``; ``ECO_CHANGE`` may name several files, which are read in turn.
Each ends with ``flow/handoff/same_base.py``, which compares the base's GDS with the ECO's and fails on any difference in the base: every cell reference that is not a via (cell name, place and orientation) in every cell, the labels, and the merged, flattened shapes of every GDS layer that is not a routing metal or cut from V1 up, in every cell but the vias.
In the kit's layer map those are the well (1), fin (2), substrate pin (3), gate (7), dummy (8), gate cut (10), active (11), the select layers (12, 13), LIG (16), LISD (17), V0 (18), M1 (19), SDT (88), the threshold layers (97, 98), SRAM layers (99, 110), the cell boundary (100), text (101) and the die area (235), with any datatype.
A V1 via draws its own M1 enclosure, which reaches up to 11 nm past the end of a cell's M1 pin, so the M1 mask changes at every pin that an ECO connects or disconnects, while no cell's or grid's M1 shape changes.
The router cannot keep the via inside the pin: with ``-via_in_pin_bottom_layer M1`` it found no access point for 22 pins of the top.
The comparison therefore leaves the vias' M1 out of the base and reports in how many areas it differs.
Each target also compares the level's abstract with the base's, which must not change.
``make check-same-base-fails`` sees the comparison fail on a copy of the slice's GDS with one cell moved by a site and on one with an M1 shape moved by half a row.
Sign-off then compares the two databases cell by cell with its ``[frozen]`` table and ``keep = ["base_layers"]``, in a configuration and ``--out`` of the trial's own.

A change file names nets that exist only in the build that it was written for, so its ``base SHA256`` line carries the SHA-256 of that base's final netlist, and the stage stops before it starts on a base whose ``final.v`` has another (``flow/backend/eco_change.py base``); release 1.4's ``make eco-wrong-base`` (commit edb58bb) saw it stop on a copy of the slice's netlist with one line added.
A spare flop (``SDFHx1``) serves an added register: the change names its ``D`` and ``QN`` pins, and its clock and scan pins stay on the spare's own clock leaf and ties.
An added cell's place counts the pins that the change moves onto its nets as well as the pins already on them.
After the stage, ``flow/backend/eco_paths.tcl`` reports the worst setup and hold slack through every pin that the change connected, at SS and FF in each mode, from the stage's own parasitics (``reports/eco_paths_func.txt``, ``reports/eco_paths_shift.txt``), and ``flow/handoff/changed_masks.py`` lists the routing metals and cuts, and the V1 vias' M1, that differ from the base's GDS (``masks.txt``).

The stage's detailed route cannot be held to the region that a change touches: ``detailed_route`` in OpenROAD 26Q2 takes no region or net list (its ``-box`` belongs to ``detailed_route_debug``, which picks the worker that a debugger shows), and in the incremental mode that the stage uses it keeps the untouched nets' wires but still sends a worker over every tile of the die in each iteration, after a pin access over every instance.
In run 85 the slice's ECO route, for 76 nets, took 45 min 18 s against 1 h 0 min 39 s for the slice's full route in the same run (its first iteration 16 min 24 s against 14 min 5 s), and the top's, for 38 nets, 6 min 53 s against 13 min 45 s; the step tables are in run record 85.

The revision field of ``BLOCK_ID`` (bits 7 to 0) comes from a pair of tie cells for each bit, one high and one low, and the bit's loads sit on the net of the cell that gives its value.
``make top-revision-change REVISION=VALUE REVISION_LOW=LOW REVISION_HIGH=HIGH`` writes the change that moves the loads of every bit that differs to the other cell's net (``flow/backend/eco_change.py revision``), with ``{bit}`` in the instance names ``LOW`` and ``HIGH`` standing for the bit.
It fails when a bit's loads sit on both cells' nets or on neither, and when no bit changes.

Checks
------

Sign-off runs at each level on the final database, GDS and netlist.
The project's own checks cover what sign-off does not measure, each in a make target that fails on a miss and each seen to fail once on a bad input (``make check-signoff`` runs them all).

=========================  ==========================================================================================================================
Target                     Check
=========================  ==========================================================================================================================
``check-scan``             shifts a pattern through every chain of the slice's netlist
``check-scan-top``         shifts a pattern through the top's 36 chains, through the spine and the four slices
``check-reset-x``          four-state simulation in Icarus: no control output is unknown after reset
``check-flat-timing``      flat timing of both levels in OpenSTA, each slice's SPEF by its instance path, both modes, SS and FF, one corner a session
``check-clock-targets``    insertion delay, flat skew over every register and the taps' arrival spread at SS and FF
``check-shares``           hold-buffer share of cell area and SLVT share of cells at each level, slice utilization (cells, taps and macros over the core, 56% within a point) and channel widths
``check-list-assertions``  the ranked list's checks from a random start, and on a broken list (``-bad``), outside ``check-signoff``
``check-handoff``          reads every hand-off view back, and each hand-off SDC against its netlist with nothing unmatched
=========================  ==========================================================================================================================
