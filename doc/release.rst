Release 1.0
===========

Release 1.0 hands Clownfish-GS to chip integration as one hard block, ``clownfish_gs``, with its partition ``message_slice``.
The views are built by ``make handoff`` from a clean checkout of the release commit and collected in ``build/handoff``.

Release 1.0 has not been cut.
The release build in a clean checkout (runs 53 to 60) signed off the slice, and stopped at the top's detailed route, which did not converge (run 59), so the top has no final database, GDS or views in that build.

=====================  ==========================================
Item                   Value
=====================  ==========================================
version                1.0
commit                 not cut; the release build ran at commits 962d3a2 to 56c9249
sign-off state         ``message_slice`` SIGNOFF PASS, also with the release bars (run 60); ``clownfish_gs`` not run
``RANK_DEPTH``         16
=====================  ==========================================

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
``message_slice.gds`` (run 58)              61,626,490            546b382af86932ef37c6f4b576a8ef7155ebef82faf6ba55229ce99327f1a491
``clownfish_gs.gds``                        not built             not built
==========================================  ====================  ================================================================

``python3 flow/handoff/checksums.py build/handoff`` prints this table for a built hand-off set.

Open items
----------

The open items are those of ``signoff/pending``, each with its figure and its run.
At the release build they were the top's detailed route and everything that follows it (sign-off, flat timing, the final H-tree layer report, the top's views), and the slice's utilization (58.50% against 56% within a point).
