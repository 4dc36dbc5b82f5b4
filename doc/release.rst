Release notes
=============

Release 1.4
-----------

Release 1.4 is metal revision 4 of release 1.3: the six saturating counters become write-clear, and every base layer, cell, pin and outline is release 1.3's.
Software sees two changes (interface chapter, registers):

- A write of any value to ``DROPPED_LENGTH``, ``DROPPED_STALE``, ``DUPLICATES``, ``TRIMMED`` or ``NACK_RANGES`` (each slice, addresses 0x03 to 0x07) or to ``HEADERS_DROPPED`` (spine, address 0x05) sets the count to 0 and is answered with data 0, the value after the write, and without the error bit.
  The count is 0 after the ``clk`` edge that ends the cycle after the access, an event in that cycle is not counted, and the count starts again from the next event, also after it had saturated at 0xFFFF.
  A write while ``rst_n`` is applied is answered with the error bit and has no effect, as every request in reset.
  Release 1.3 answered such a write with the error bit and kept the count.
- ``BLOCK_ID`` reads 0x0C1F0004 (revision 4).

Every other register, field, port and rule is release 1.3's. ``HEADERS_IN`` and ``CREDITS_OUT`` wrap and stay read-only, and ``MESSAGES_ACTIVE`` and ``MESSAGES_RANKED`` are levels.

**Release 1.4 is not signed off.**
Run 85 (``runs/85_release_1_4.rst``) rebuilt release 1.3's base byte for byte, made the change in the routing metals of both levels and judged both: at the slice every check but one passed, among them equivalence with the patched RTL, ``frozen`` (base layers, pins, outline), LVS and setup and hold at both corners in both modes, but sign-off's ``electrical`` check found 100 pins over the 0.32 ns slew limit at SS, all on nets that the change made or loaded, which x1 spares and the address flops drive over 40 to 69 um of wire because the spare groups beside the slice's register node ran short.
The top's sign-off on run 85's changed slice, recorded and with the release bars, failed only ``levels``, because the slice's report says FAIL: its other 29 checks (30 with the release bars) passed, among them ``frozen``, ``equiv``, ``lvs``, ``drc``, ``electrical`` (0 pins over), ``slack`` (setup +17.4 ps at SS on release 1.3's worst path, slice 3's ``scan_out[5]`` to ``scan_out[29]``; hold +2.9 ps at FF), ``power`` (109.8 mW, each slice at its own measured 26.98 mW), ``ir`` (1.93%), ``gatesim`` and ``mutants``.
The slice's change has a second form (commit e870310), which gives those long nets drivers of their own; run 86 (``runs/86_slice_change_second_form.rst``) made it on a copy of run 85's base: its final stage found 4 pins over the slew limit at SS, by 0.9 to 2.3 ps, on the outputs of two clear flops that drive two far pins each, against run 85's 100, with the base comparison and the abstract unchanged and setup +21.7 ps; of sign-off's checks only ``electrical`` (which read the same 4 pins) and ``slack`` (passed) have run on it.
Until a clean build of a form that passes sign-off at both levels lands, release 1.3 (run 82) stays the signed-off release.

=====================  ==========================================================================================
Item                   Value
=====================  ==========================================================================================
version                1.4, not signed off
base                   release 1.3: ``rtl/``, ``tb/`` and the flow as at commit e4d41b0, rebuilt by make
change                 ``eco/``: the RTL and bench patches, and each level's netlist change
commit                 not yet released: run 85 built commits f4c8f80 to 7b38355 (the first form of the slice's change)
sign-off state         ``message_slice`` SIGNOFF FAIL (``electrical``: slew) in run 85; ``clownfish_gs`` SIGNOFF FAIL in run 85 on ``levels`` alone (the slice's verdict)
``RANK_DEPTH``         16
``BLOCK_ID``           0x0C1F0004 (revision 4)
=====================  ==========================================================================================

The change in the metal
^^^^^^^^^^^^^^^^^^^^^^^

Each level's change is a list of netlist edits (``eco/message_slice.txt``, ``eco/clownfish_gs.txt``), written by ``eco/write_change.py`` from release 1.3's final netlist, whose SHA-256 it carries; the metal ECO stage stops on any other base.
At each counter a spare NOR2 decodes the write, a spare scan flop registers it, and a spare NAND2 joins the flop's output with the counter's core reset; the counter's 16 flops and its clock gate's enable then read that net, directly or through two spare inverters.
The ring node's answer error flop reads a further term that drops the error bit for a write to a counter; its answer data flop still reads the old error term, which zeroes the data as before, so the answer carries 0.
At the top three bits of the revision field move from the low tie cell to the high one or back.

=========================  ==============================  ==============================
Spares (run 85)            ``message_slice``               ``clownfish_gs``
=========================  ==============================  ==============================
used                       46: 5 flops, 17 inverters,      15: 1 flop, 6 inverters,
                           13 NAND2, 11 NOR2               4 NAND2, 4 NOR2
distance from their nets   31.2 um on average, 69.1 um     11.3 um on average, 22.4 um
                           at most                         at most
left                       11 flops, 15 inverters,         15 flops, 26 inverters,
                           19 NAND2, 21 NOR2, 16 buffers,  28 NAND2, 28 NOR2, 16 buffers,
                           16 AO22, 16 XOR2                16 AO22, 16 XOR2
groups run short           the 8 groups over the register  ``spare_0_0`` and ``spare_1_0``
                           node (columns 0 to 2, rows 0    (no inverter, NAND2 or NOR2),
                           to 2): no inverter left, and    ``spare_0_1`` (no inverter)
                           4 of them no NAND2 or NOR2
=========================  ==============================  ==============================

Each level's hand-off set lists every spare with ``used`` or ``unused`` (``LEVEL_spare_cells.txt``), and the spare report (``spare_report.txt``) gives each used spare with its distance and the spares left in each group.
The slice's change used every inverter, NAND2 and NOR2 near its counters and drove the counters' reset nets from groups up to two pitches away; that is the sizing evidence for the next base: about twice the inverters and NAND2 in the groups over the register node, or a few stronger cells among the spares.
The second form of the slice's change (run 86) takes the AO22, XOR2x2 and buffers of those groups instead: 5 AO22, 5 XOR2, 5 buffers, 5 flops, 7 inverters, 13 NAND2 and 11 NOR2.

Masks
^^^^^

``flow/handoff/changed_masks.py`` compares each changed level's GDS with its base's, layer by layer (run 85, ``masks.txt`` in each level's hand-off set):

================================  ==================================  ==================================
Mask                              ``message_slice``                   ``clownfish_gs`` (with the slices)
================================  ==================================  ==================================
M1                                575 V1 via enclosures               2,446 V1 via enclosures
V1, M2, V2, M3, V3, M4, V4, M5    differ                              differ
V5, M6                            not drawn at the slice              differ (the top's own routing:
                                                                      4 and 2 areas)
V6, M7, V7, M8, V8, M9            not drawn at the slice              the same
every base layer (21)             the same                            the same
================================  ==================================  ==================================

A chip that takes the top's GDS orders M1 to M6 and V1 to V5 again; M1 changes only in the V1 vias' own enclosures at the reconnected pins and at the pins of nets that the router moved beside them (verification chapter, known weaknesses), and every cell's and the grid's M1 shape is the base's.
The second form of the slice's change renews the same layers; run 86's comparison is in its record.

Contents
^^^^^^^^

The files are those of release 1.3, from the changed levels: GDS, netlists and parasitics (``SPEF``), written without build dates, so that their checksums identify them from build to build; the LEF abstracts, byte-identical to release 1.3's; the Liberty views at three corners; the stand-alone SDCs by mode and the budgets; each level's spare list with the spares that the change used marked ``used``, its spare report and its base comparison (``same_base.txt``).

Checksums
^^^^^^^^^

Run 85's hand-off set (``build/eco/handoff``, first form of the slice's change), written without dates; ``python3 flow/handoff/checksums.py build/eco/handoff`` prints this table, and the same build repeats the same checksums.

==========================================  ====================  ================================================================
File                                        Size (bytes)          SHA-256
==========================================  ====================  ================================================================
``message_slice.gds`` (run 85)              64,476,140            f0f6bc36da04e9e8adf1a8385804888e0fcd1e1242f952ce70f5eea1ae37b425
``message_slice.spef`` (run 85)             77,846,173            531694401f7a9ace5f777546433bef4f919e70971ba0742810ffc2ddfd94204f
``clownfish_gs.gds`` (run 85)               92,225,978            6822b6da54fdc9c4515f396e86110185ab9119406f962959e89eaa08dc506ba3
``clownfish_gs_slow.spef`` (run 85)         26,726,119            21ae63b8b5bd932fb3dcd777241530a3787d58b1cd52a2d81bd7a98dacdb7015
``clownfish_gs_fast.spef`` (run 85)         26,726,119            21ae63b8b5bd932fb3dcd777241530a3787d58b1cd52a2d81bd7a98dacdb7015
==========================================  ====================  ================================================================

Without their dates the top's slow and fast SPEF files are the same file.
These files are not released: the set that release 1.4 hands off will come from the second form.

Open items
^^^^^^^^^^

- The slice's change of run 85 fails sign-off's slew check (100 pins at SS, worst 0.39 ns against 0.32 ns); the second form (run 86) must pass a whole sign-off at both levels, and ``make signoff SIGNOFF_FLAGS=--record`` must run clean at the landed commit, before release 1.4 can be released.
- The top's sign-off of run 85 failed only on the slice's verdict (``levels``), and it must run again on the changed slice's next form.
- A metal change's detailed route passes over the whole level: ``detailed_route`` in OpenROAD 26Q2 has no option that limits it to a region or to a list of nets, and in its incremental mode each iteration still sends a worker over every tile. The slice's ECO route took 45 min 18 s against 1 h 0 min 39 s for its full route, the top's 6 min 53 s against 13 min 45 s (run 85; implementation chapter).
- The saturation case of the new bench (65,535 events a counter) runs in ``make eco-bench`` on the RTL alone, not in sign-off's bench, gate-level runs or mutants, since it takes 86 s and sign-off allows twelve runs within about 40 s in all.
- Release 1.3's open items stand: the top's routed hold ECO mends 119 shift-mode endpoints, the slice's utilization is 56.96%, equivalence is checked with ``scan_en`` at 0 only, and spares are matched by function and distance only.

Release 1.3
-----------

Release 1.3 is a base for metal-only changes: both levels carry spare cells, the revision field of ``BLOCK_ID`` can be set in the metal alone, and a scripted metal-only ECO stage has been tried at each level.
Before the base is frozen it fixes what release 1.2 left weak in it: the top's clock skew, the shift mode's timing before routing, the slice's setup between placement and routing, and the run time of a release build.
The function, ports, outlines, pins and register map are release 1.2's, apart from the revision value; both levels' LEF abstracts are byte-identical to release 1.2's (and 1.1's), so their PIN sections are too.
It hands Clownfish-GS to chip integration in place of release 1.2, with the same set of views and a list of spare cells for each level, built by ``make handoff`` and collected in ``build/handoff``.

The release build is run 82 (``runs/82_release_1_3_landed.rst``), one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit e4d41b0, eight threads a stage, with the release runs beside it; it ended with status 0 in 3 h 58 min.
Both levels came out SIGNOFF PASS, also with the release bars (slice 30 checks, top 31, with 18 of 18 recorded figures of the top within their bars); ``make check-signoff`` passed all six of the project's checks, ``make check-handoff`` 19 of 19, and ``make top-htree-repeat`` built the same 713 tree cells.
Run 82 built the same layouts as run 81 (commit c195fb9, the same build inputs; ``runs/81_release_1_3.rst``), whose ``make check-signoff`` had failed on the scan shift check before its fix, and as runs 76 and 80, on which the views were committed and the metal-only ECO trials made.
Every figure of the four sign-off reports is run 81's, so run record 81's figures stand for the release.

=====================  ==========================================================================================
Item                   Value
=====================  ==========================================================================================
version                1.3
commit                 e4d41b0, from which run 82 built every file below; its build inputs are those of c195fb9,
                       which run 81 built, and later commits change only run records and documents
sign-off state         ``message_slice`` and ``clownfish_gs`` SIGNOFF PASS, also with ``--release`` (run 82)
``RANK_DEPTH``         16
``BLOCK_ID``           0x0C1F0003 (revision 3)
=====================  ==========================================================================================

Changes from release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^

At the ports and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``BLOCK_ID`` reads 0x0C1F0003. Its revision field [7:0] comes from eight pairs of tie cells, so that a metal revision can change it (interface chapter; integration notes, metal-only ECO).
- The spine no longer registers the scheduled flag (``hdr_data[2]``), which no slice has read since release 1.2, and ties each slice's ``hdr_scheduled`` pin low. The pin stays in the slice's abstract, and a netlist that integration builds around the slice must tie it low too.

Every other port, pin, register and field is release 1.2's.

In the base layers
~~~~~~~~~~~~~~~~~~

- Spare cells at both levels, placed by a stage of their own before placement, kept by a do-not-touch mark through every stage, and off the scan chains (floorplan chapter, spare cells; inventory below).
- The top's tree by quarter: every spine register hangs on the leg of its slice's quarter, and each clock gate's subtree takes the flavours that bring its registers to the group's mean. The flat skew is 38.3 ps at SS and 23.9 ps at FF (release 1.2: 78.6 and 41.7 ps; release 1.1: 42.3 ps at SS), the top's port skew 9.3 and 7.7 ps (40.7 and 26.5 ps; release 1.1: 14.9 ps), with tap spread 1.0 ps and insertion 437.1 ps at SS, and ``make top-htree-repeat`` builds the same tree.
- The stages before routing time the shift mode behind clock gates at both levels, and the slice's global route repairs setup and the shift mode's hold. The slice's routed hold ECO mends 67 endpoints under its 10 ps margin, none short of zero, against 91 with a worst of -33.1 ps; the top's mends 119, all in the shift mode (113, of them 35 functional, worst -24.4 ps), since its estimates before routing still read many more short shift paths than extraction (verification chapter, known weaknesses).
- The slice's tree stage times wires with the kit's capacitance raised by 20%, which the placement estimates had read 33 ps optimistic, and area recovery runs in the tree stage instead of on the routed slice. The slice's setup reads +25.8 ps at SS after the global route's repair, +21.4 ps extracted before any routed ECO and +22.0 ps at sign-off, with no threshold swaps (release 1.2: -26.2 ps at global route, -18.6 ps extracted, +5.4 ps at sign-off after swaps).
- The top's detailed route holds M5 clear along the crossbar for the H's own pass, so that the crossbar's step past the root's via stack is on M7 (implementation chapter, H-tree).
- Hold, slew and metal ECOs share one ECO library, and the routed area recovery stage with its second detailed route is gone. A clean ``make signoff`` took 4 h 14 min at eight threads (release 1.2: 5 h 48 min).
- Every layout, netlist, parasitic file and timing view is rebuilt. The stand-alone SDCs and budget files differ from release 1.2's only in the reference register of each mean clock arrival and the arrival in its comment.

Spare cells
^^^^^^^^^^^

=======================  ==================  ============  ============  ==================
Cell                     Kind                Each level    Area (um2)    Inputs tied to
=======================  ==================  ============  ============  ==================
``TIELOx1_ASAP7_75t_L``  tie low             16            0.70          (output: low net)
``TIEHIx1_ASAP7_75t_L``  tie high            16            0.70          (output: high net)
``NAND2x1_ASAP7_75t_R``  two-input NAND      32            2.80          high
``NOR2x1_ASAP7_75t_R``   two-input NOR       32            2.80          low
``INVx1_ASAP7_75t_R``    inverter            32            1.40          low
``BUFx2_ASAP7_75t_L``    buffer              16            1.17          low
``AO22x1_ASAP7_75t_R``   AND-OR              16            2.10          low
``XOR2x2_ASAP7_75t_R``   XOR                 16            2.57          low
``SDFHx1_ASAP7_75t_L``   scan flop           16            5.83          low, clock on ``clk``
total                                        192           20.06
=======================  ==================  ============  ============  ==================

Both levels hold 16 groups of 12 cells: 4 x 4 over the slice's core, 25.9 x 26.9 um apart, and 2 x 8 over the spine, so every row site has a group within 26.5 um at the slice and 21.8 um at the top (floorplan chapter, spare cells).
A slice's spares are 0.37% of its cell area and 0.18 points of its utilization.
Every spare is do-not-touch and off the scan chains; the flops take their clock from the nearest leaf of ``clk``.
Instances are named ``spare_C_R_KIND`` for column C and row R, and ``LEVEL_spare_cells.txt`` in each level's hand-off set lists instance, master, place and orientation (the slice's names are the same in all four copies, under ``u_slice0`` to ``u_slice3`` at the top).
Run 81 used none of them; the trials of run 80 used four at the slice and one at the top on copies of the same bases.

Metal-only ECO
^^^^^^^^^^^^^^

The integration notes (metal-only ECO) say how a change is made and what the chip's owner receives.
The stage was tried once at each level on this base, and neither trial is released (run record 80):

- ``message_slice``: ``DROPPED_LENGTH`` of counter 0 saturates at 0x7FFF. Four spares (an inverter, two NOR2 and an XOR2), 10 nets routed again, every base layer and cell the same, the abstract unchanged, and sign-off's trial configuration passed 12 checks, among them ``equiv`` against the patched RTL, ``frozen``, ``drc`` (0), ``lvs`` and ``slack`` (+22.0 ps SS, +9.5 ps FF).
- ``clownfish_gs``: ``GRANT_LIMIT`` resets to 120, and the revision field reads 4. One NOR2 spare and three revision bits moved to their other tie cell, every base layer and cell the same, the abstract unchanged, and the same 12 checks passed (+21.4 ps SS, +2.9 ps FF).
- At both levels the M1 mask changes where V1 vias land on reconnected pins and on the pins of nets that the router moved beside them (verification chapter, known weaknesses).

Contents
^^^^^^^^

The files are those of release 1.1 (below), with ``LEVEL_spare_cells.txt`` (instance, master, place and orientation of every spare cell) added at each level, from run 82's build (the same files as run 81's).

Checksums
^^^^^^^^^

==========================================  ====================  ================================================================
File                                        Size (bytes)          SHA-256
==========================================  ====================  ================================================================
``message_slice.gds`` (run 82)              64,239,530            6f9b2caaad46f2948ad1a7c5ed78e7ec4628f33dc15613b38d82e71cd9320ce0
``message_slice.spef`` (run 82)             77,420,032            0e1d815086e3a7d1d1cffb1d77a80932063f292fd025fb0ebc36f6c164c6b016
``clownfish_gs.gds`` (run 82)               91,962,242            1eb6f1c2194d2c2f1746ca8063e482660a0d6ed2d5209653098eece8e4d4f2dd
``clownfish_gs_slow.spef`` (run 82)         26,682,542            a969dc23ce661d421f590adf36aff348839089f24dfdefcf050925338bcfef5c
``clownfish_gs_fast.spef`` (run 82)         26,682,542            264b76975f3f1846e23575d2983d9a111cd9846bd6ab36dd0eb24a21c110b841
==========================================  ====================  ================================================================

Both formats carry the time at which they were written (the GDS library's dates and the SPEF's ``*DATE`` line), so each build has its own checksums; the top's slow and fast SPEF differ only in that line.
``python3 flow/handoff/checksums.py build/handoff`` prints this table for a built hand-off set, and ``python3 flow/handoff/same_layout.py SET SET`` compares two sets with those dates left out.

Open items
^^^^^^^^^^

- The top's routed hold ECO mends 119 shift-mode endpoints, since its estimates before routing read far more short shift paths than extraction (verification chapter, known weaknesses).
- The slice's utilization is 56.96%, 0.04 points inside the specification's 57%.
- The top's sign-off configuration counts each slice at 26.9 mW, and runs 81 and 82 measured 26.97 mW, so the block's 109.53 mW is about 0.3 mW low.
- A metal-only change renews the M1 mask with the routing layers, its detailed route passes over the whole level, and spares are matched by function and distance only (verification chapter, known weaknesses).
- Sign-off's equivalence check compares the netlists with ``scan_en`` at 0 only, so a broken scan input path passes it; the project's scan shift checks found one in run 72's first top (run record 72).
- The verification chapter's other known weaknesses stand: the grant rule's limits that no run reaches, and the flat timing check's warnings at the clock tree's dummy loads.

``signoff/pending`` is empty at release 1.3.

Release 1.2
-----------

Release 1.2 changes the block's function in one place: the outstanding pull-grant count is exact, whatever the senders do.
It keeps release 1.1's outlines, pins and port shapes: both levels' abstracts are byte-identical to release 1.1's.
It hands Clownfish-GS to chip integration in place of release 1.1, with the same set of views, built by ``make handoff`` and collected in ``build/handoff``.

The release build is run 73 (``runs/73_clean_signoff.rst``), one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit a61301b, eight threads a stage, with the release runs beside it.
Both levels came out SIGNOFF PASS, also with the release bars (slice 30 checks, top 31, with 18 of 18 recorded figures of the top within their bars); ``make check-handoff`` passed 19 of 19 and ``make check-signoff`` every check, the slice's utilization at 56.87%.
Run 73 built the same layouts as run 72 (``runs/72_area_recovery.rst``), which had carried run 71's clean-checkout build forward to the slice's area recovery stage and the slew ECO's driver rule: the GDS and SPEF files differ only in their dates, and every other view and every recorded figure is the same.

=====================  ==========================================================================================
Item                   Value
=====================  ==========================================================================================
version                1.2
commit                 a61301b, from which run 73 built every file below; later commits change only run records
                       and documents
sign-off state         ``message_slice`` and ``clownfish_gs`` SIGNOFF PASS, also with ``--release`` (run 73)
``RANK_DEPTH``         16
=====================  ==========================================================================================

Changes from release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^

At the ports and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports, the pins of both levels and the addresses and fields of every register are those of release 1.1.
The interface chapter gives the new rules in full (header processing, grant budget and the table of requests that meet).

- A data packet that needs a pull grant is taken only once the spine has picked its grant: a header accepted at the edge that ends cycle *n* is taken if its grant was picked in cycle *n* + 2 or earlier.
  A packet sent ahead of its grant is dropped and counted in ``DROPPED_STALE``, and its grant is sent in its turn, so its resend is taken.
  In release 1.1 it was taken, and its grant, sent later, kept one unit of the budget for good.
- A header for an inactive slot opens a message only if its packet is below the first granted offset, ``min(unscheduled, packet count)``.
  A late packet after a core reset that needs a grant is dropped and counted in ``DROPPED_STALE``; in release 1.1 it opened a message and returned a unit.
- A first arrival returns a unit of budget when its packet is at or above the first granted offset.
  The scheduled flag (header bit 2) is no longer read.
- ``BLOCK_ID`` reads 0x0C1F0002 (revision 2), and ``DROPPED_STALE`` also counts packets sent ahead of their grant.

A transport whose senders send each scheduled packet only after its grant has left the block sees the same credits as with release 1.1.

Inside the block
~~~~~~~~~~~~~~~~

- The slice's update engine checks each packet in S1 against its message's granted offset and against the slice's grants that wait to be picked, of which the output unit keeps a copy (8 slots).
- A refill sweep read is now also dropped when a state write made while it is in flight names its slot. Release 1.1 could put a stale state word into the list's reserve and grant packets twice (design review of release 1.2).
- The slice's outline is fixed at release 1.1's 103.68 x 108 um in the floorplan stage instead of being sized from the cell area.
- The H-tree stage folds a clone that CTS makes of a group root back into the group, so that its clock gates keep their delay line, and moves a leaf buffer of a group's tree that stands more than 30 um from its nearest sink to its sinks.
- The top's detailed routing routes the H-tree's nets first and alone, so that the crossbar keeps its M6 track, and a slew ECO on the routed top buffers each load pin over its Liberty slew limit, and the loads of a driver whose own pin is over it.
- An area recovery stage on the routed slice gives cells with a wide extracted setup margin a smaller size of their own function and flavour: 588 cells, 24.3 um2 in run 72, which brings utilization from 57.08% to 56.87% (implementation chapter).
- Every layout, netlist, parasitic file and timing view is rebuilt; both abstracts are byte-identical to release 1.1's. The stand-alone SDCs and budget files differ from release 1.1's only in the reference register of each mean clock arrival and in the arrival in its comment.

Contents
^^^^^^^^

The files are those of release 1.1 (below), from run 73's build.

Checksums
^^^^^^^^^

==========================================  ====================  ================================================================
File                                        Size (bytes)          SHA-256
==========================================  ====================  ================================================================
``message_slice.gds`` (run 73)              63,809,416            019e2f312b67c0e5a22a9ed8b2e07ad6acfad0eafbf153f987e0f4daa0d8b913
``message_slice.spef`` (run 73)             76,900,992            cfb2e07b06bcc636a2884285cace2d8ab407e1deb0ecc9b9c47771410bb8133d
``clownfish_gs.gds`` (run 73)               91,543,786            3e763294c98968cf8bf8aa083e5ecf7c66c0334d03dfa6e31af0a79ffa9183be
``clownfish_gs_slow.spef`` (run 73)         26,810,545            e6f9699e99ce82ab66f531ca850353a370fe8118fd943715184947bfed23ef69
``clownfish_gs_fast.spef`` (run 73)         26,810,545            2ae6a1bab9d450a9f5d3f961344692daadf63faa973c7b06ac131cf31261c65d
==========================================  ====================  ================================================================

Both formats carry the time at which they were written (the GDS library's dates and the SPEF's ``*DATE`` line), so each build has its own checksums; the top's slow and fast SPEF differ only in that line.
``python3 flow/handoff/checksums.py build/handoff`` prints this table for a built hand-off set.
``python3 flow/handoff/same_layout.py SET SET`` compares two built hand-off sets with those dates left out, and exits with 1 when any file differs.

Open items
^^^^^^^^^^

- The flat skew is 78.6 ps at SS against the 100 ps target (42.3 ps in release 1.1): the spine's reset synchronizers behind the core group's moved leaf buffer arrive latest, and the tree's balance sets only each group's mean.
- The known weaknesses of the verification chapter: the stages before routing leave the shift mode untimed at registers behind clock gates, which the hold ECO on the routed database repairs at both levels, the grant rule's limits that no run reaches, and the flat timing check's warnings at the clock tree's dummy loads.
- Sign-off's equivalence check compares the netlists with ``scan_en`` at 0 only, so a broken scan input path passes it; the project's scan shift checks found one in run 72's first top (run record 72).

``signoff/pending`` is empty at release 1.2.

Release 1.1
-----------

Release 1.1 hands Clownfish-GS to chip integration as one hard block, ``clownfish_gs``, with its partition ``message_slice``.
The views are built by ``make handoff`` from a clean checkout of the release commit and collected in ``build/handoff``.

The release build is run 67, ``make signoff`` from one clean checkout of commit 4fc6b0c, which built both levels from the RTL, with run 68 on the same build.
Run 68 wrote the slice's abstract with its supply pins on M5 alone and rebuilt the top from its floorplan on it, and judged both levels whole and with the release bars, with the project's own checks and the hand-off read-back.
The slice's layout is run 67's and the top's is run 68's; the files listed below are that build's.

=====================  ==========================================================================================
Item                   Value
=====================  ==========================================================================================
version                1.1
commit                 the commit that carries these notes; its layouts and hand-off views were built at commits
                       4fc6b0c (the slice's layout), 5c91527 and 22ff388 (the rest), and no file that builds
                       them has changed since
sign-off state         ``message_slice`` and ``clownfish_gs`` SIGNOFF PASS, also with ``--release`` (run 68)
``RANK_DEPTH``         16
=====================  ==========================================================================================

Changes from release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^

The RTL, the ports, both outlines and the top's abstract are those of release 1.0.

- The slice's core reaches its outline's west and east edges and is sized for the routed cell area, so that utilization after routing is 56.31% (58.50% in release 1.0) in the same 103.68 x 108 um outline.
  The slice's LEF gains one M5 strap of each supply at its east edge, and its obstructions reach that edge; its pins are as before.
- The H-tree's crossbar is held to one M6 track, so that its route needs no track change.
- Every layout, netlist, parasitic file and timing view is rebuilt. The stand-alone SDCs and budget files differ from release 1.0 only in the register that each names as the reference of a mean clock arrival, and in the arrival given in its comment.

Contents
^^^^^^^^

====================================================  =================  ==============================================================
File                                                  Level              Contents
====================================================  =================  ==============================================================
``LEVEL.gds``                                         both               layout, with the register file as an empty cell because the kit gives it no layout
``LEVEL.lef``                                         both               abstract with pins and blockages
``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``   both               timing models at SS, TT and FF
``LEVEL.v``                                           both               routed netlist with scan chains, without fill and tap cells
``LEVEL.spef``, ``LEVEL_slow.spef``, ``_fast.spef``   both               extracted parasitics (one rule set, so every corner reads the same)
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``               both               stand-alone constraints of the functional and the scan shift mode
``LEVEL_budgets.sdc``                                 both               port budgets with resolved values
``htree/``                                            ``clownfish_gs``   the scripts that rebuild the H-tree from the placed top database, with what they print
====================================================  =================  ==============================================================

The integration notes of this specification go with the views.
They mark every figure that rests on the register file's single typical view (its timing, its power and the IR drop that follows) as an estimate.

Checksums
^^^^^^^^^

==========================================  ====================  ================================================================
File                                        Size (bytes)          SHA-256
==========================================  ====================  ================================================================
``message_slice.gds`` (run 67)              61,780,594            6cc8973921dd004f7ec41f589254b84a4de54f91851eb09418e47eb5508cf5be
``message_slice.spef`` (run 67)             73,142,208            12abae68e9a1b4fb7f668b364285bc1f18015b0e86ebdbb0649a47aa9c221de2
``clownfish_gs.gds`` (run 68)               89,574,710            bba5f7948c28e52449b428c0385b5c06d7537dad429c5aaf7b764b281871cf23
``clownfish_gs_slow.spef`` (run 68)         27,240,843            51c9a0d3dd84a2020349de648e30c3094386968cfafbca8a66d53a350c36c726
``clownfish_gs_fast.spef`` (run 68)         27,240,843            0937d6bff47546978cf9bd260173fa9d8dda29f008eb5dafbb749093acd1ce75
==========================================  ====================  ================================================================

Both formats carry the time at which they were written (the GDS library's dates and the SPEF's ``*DATE`` line), so each build has its own checksums: the top's slow and fast SPEF differ only in that line's seconds.
The slice's files are those that run 67 wrote, which run 68 gathered again unchanged.

``python3 flow/handoff/checksums.py build/handoff`` prints this table for a built hand-off set.

Open items
^^^^^^^^^^

``signoff/pending`` is empty at release 1.1.
The known weaknesses of the verification chapter stand: the stages before routing leave the shift mode untimed at registers behind clock gates, which the hold ECO on the routed database repairs at both levels, and two behaviours of the RTL are open questions for the specification.
