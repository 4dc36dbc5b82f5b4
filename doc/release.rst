Release notes
=============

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
