Release 1.1
===========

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
------------------------

The RTL, the ports, both outlines and the top's abstract are those of release 1.0.

- The slice's core reaches its outline's west and east edges and is sized for the routed cell area, so that utilization after routing is 56.31% (58.50% in release 1.0) in the same 103.68 x 108 um outline.
  The slice's LEF gains one M5 strap of each supply at its east edge, and its obstructions reach that edge; its pins are as before.
- The H-tree's crossbar is held to one M6 track, so that its route needs no track change.
- Every layout, netlist, parasitic file and timing view is rebuilt. The stand-alone SDCs and budget files differ from release 1.0 only in the register that each names as the reference of a mean clock arrival, and in the arrival given in its comment.

Contents
--------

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
---------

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
----------

``signoff/pending`` is empty at release 1.1.
The known weaknesses of the verification chapter stand: the stages before routing leave the shift mode untimed at registers behind clock gates, which the hold ECO on the routed database repairs at both levels, and two behaviours of the RTL are open questions for the specification.
