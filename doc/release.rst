Release notes
=============

Release 1.5
-----------

Release 1.5 mends one defect of the slice, by which a retransmit request could be lost and another sent twice, and lays both levels out again from their RTL.
Its outlines, pins and ports are release 1.3's, and both levels' LEF abstracts are byte-identical to release 1.3's.
It hands Clownfish-GS to chip integration in place of release 1.3, with the same set of views and spare lists, built by ``make handoff`` and collected in ``build/handoff``.

The release build is run 88 (``runs/88_release_1_5.rst``): the steps of ``make signoff SIGNOFF_FLAGS=--record``, eight threads a stage, one make command at a time in one checkout, with the text views committed between them, and the release runs beside them.
Both levels came out SIGNOFF PASS in their recorded runs (slice 29 checks, top 30) and with the release bars (slice 30, top 31, with 18 of 18 recorded figures of the top within their bars); ``make check-signoff`` passed all six of the project's checks and ``make check-handoff`` 19 of 19.
The top's first release run, beside its recorded run, failed only ``record``, because it compared the top's setup slack, +62.5 ps, with release 1.3's recorded +20.9 ps before the recorded run had written release 1.5's figures to ``runs/signoff.csv``; a second release run after it passed.
Run 89 (``runs/89_release_1_5_clean.rst``) then ran ``make signoff SIGNOFF_FLAGS=--release`` as one command from a clean checkout of commit 82a65b0, which has b51c5b5's build inputs, in 2 h 43 min. It built the same hand-off set, with every checksum below, and both levels came out SIGNOFF PASS with the release bars (slice 30 checks, top 31), with ``check-signoff`` 6 of 6 and ``check-handoff`` 19 of 19.

=====================  ==========================================================================================
Item                   Value
=====================  ==========================================================================================
version                1.5
commit                 b51c5b5, whose build inputs run 88 built; later commits change only run records and
                       documents
sign-off state         ``message_slice`` and ``clownfish_gs`` SIGNOFF PASS, also with ``--release`` (run 88);
                       one clean ``make signoff`` with ``--release``, SIGNOFF PASS at both levels (run 89)
``RANK_DEPTH``         16
``BLOCK_ID``           0x0C1F0005 (revision 5)
=====================  ==========================================================================================

Changes from release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^

At the ports and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

- A slice raises ``intake_ready`` only when each of its NACK and done queues holds at most 5 entries (release 1.3: 6), so that it takes a header in each of the 4 cycles after a cycle in which ``intake_ready`` is high, as the partition boundary chapter states. In release 1.3 a header in the fourth of those cycles, while the spine's queues were full, could overwrite the oldest queued retransmit request, which was lost while the newest left twice. The block's own distributor stops within 3 cycles, so the block's ports never showed it.
- ``hdr_ready`` falls when some slice's queue holds more than 5 entries (release 1.3: 6). The block still takes one header and sends one credit every cycle, sustained.
- ``BLOCK_ID`` reads 0x0C1F0005.

Every other port, pin, register and field is release 1.3's.
The specification states seven rules more exactly, with no change to the design: the order of equal remaining bytes is free, a completion up to *H* + 1 cycles after an open range's last packet drops the range, a packet whose grant was picked follows the *n* + 2 rule, a message done credit leaves in 9 cycles, ``intake_ready`` promises the 4 cycles after one in which it is high, a returned credit's entry is on the slice's pins in the third cycle after the pick, and a reset takes effect by the fourth edge.

In the flow
~~~~~~~~~~~

- An ECO stage whose incremental detailed route loses a pin (DRT-1231) lists the pin and runs again with that pin's net routed anew (implementation chapter). Both levels' hold ECOs needed it once in run 88.
- The top's check that keeps the H on M6 and M7 passes a wire below M6 where the windows of the net's pins cover all of it, such as the 2.4 um stub between the clock port and the root buffer.

Every layout, netlist, parasitic file and timing view is new. The stand-alone SDCs and budget files differ from release 1.3's only in the reference register of each mean clock arrival and the arrival in its comment.
Run record 88 compares every figure of the README's table with release 1.3's.

Contents
^^^^^^^^

The files are those of release 1.3, each level with its spare list (none used), from run 88's build, with the GDS and SPEF files written without build dates, so that their checksums identify them from build to build.

Checksums
^^^^^^^^^

Run 88's hand-off set, written without dates; ``python3 flow/handoff/checksums.py build/handoff`` prints this table, and run 89's clean build of the same inputs at the same thread count repeated it.

==========================================  ====================  ================================================================
File                                        Size (bytes)          SHA-256
==========================================  ====================  ================================================================
``message_slice.gds`` (run 88)              63,023,940            2f4607b218ad373e4a1de8dfb6ef6d7c827923e5a3b05e959a6bbb5c9703e3ac
``message_slice.spef`` (run 88)             75,456,185            15e70f3b978a385be57d7fbd7e1febed3947abf188cfa0184544c974f125e122
``clownfish_gs.gds`` (run 88)               90,705,234            e00235c76a428adf224ce1cf97e5d7e8036cc39b7e581f53d31e6d2b59210839
``clownfish_gs_slow.spef`` (run 88)         26,786,685            7abc2d778f921d5e2b95340f3857318fb239630a57f5b2ce4c6641565a5b73a8
``clownfish_gs_fast.spef`` (run 88)         26,786,685            7abc2d778f921d5e2b95340f3857318fb239630a57f5b2ce4c6641565a5b73a8
==========================================  ====================  ================================================================

Without their dates the top's slow and fast SPEF files are the same file.

Open items
^^^^^^^^^^

- The incremental detailed route of an ECO stage can stop with DRT-1231 on a net that no edit touched, where the first route joined a scan pin's M2 bar across a line of the router's worker grid, away from the pin's access point (run record 89). The stage then runs again with that net routed anew, which costs a second route (about 18 minutes at the slice). Why the net routed anew passes with the same joint was not traced, and nothing yet finds such pins before the route.
- The top's routed hold ECO mends 114 shift-mode endpoints, the slice's utilization is 56.37%, equivalence is checked with ``scan_en`` at 0 only, and the metal-only ECO's weaknesses of release 1.3 stand (verification chapter, known weaknesses).
- ``signoff/pending`` is empty.

Release 1.4
-----------

Release 1.4 was to be metal revision 4 of release 1.3, in which a write clears each of the six saturating counters.
It was built and judged on release 1.3's rebuilt base but not signed off, because the slice's change left pins over the slew limit (runs 85 and 86), and it was not released.
Release 1.5, laid out again from its RTL, follows release 1.3 and does not contain the change.
The change's files stay in the tree, outside the build and CI, and are written against release 1.3's base netlists: the RTL and bench patches, each level's netlist change and its generator, the hand-made mutants and the make targets in ``eco/``, the sign-off configurations ``signoff/message_slice_1_4.toml`` and ``signoff/clownfish_gs_1_4.toml``, and the text views in ``handoff/release_1_4/``.
They run at commit edb58bb, and run records 85 and 86 give their results.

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
