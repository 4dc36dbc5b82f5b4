Release 1.0
===========

Release 1.0 hands Clownfish-GS to chip integration as one hard block, ``clownfish_gs``, with its partition ``message_slice``.
The views are built by ``make handoff`` from a clean checkout of the release commit and collected in ``build/handoff``.

The release build ran in clean checkouts: the slice's stages in runs 53 to 58, and the top's stages on a copy of that routed slice in runs 62 and 63, where both levels were judged whole, with the release bars as well.
Run 64 rebuilt both levels with ``make signoff`` from one clean checkout of commit 43ed160, on a new machine, and gave the same figures stage for stage; the files listed below are that build's.

=====================  ==========================================================================================
Item                   Value
=====================  ==========================================================================================
version                1.0
commit                 the commit that carries these notes; its layouts were built at commits 962d3a2 to 9702ec6,
                       and the hand-off views at 19d5b82, and no file that builds them has changed since
sign-off state         ``message_slice`` and ``clownfish_gs`` SIGNOFF PASS, 30 checks each, also with
                       ``--release`` (runs 60 and 63)
``RANK_DEPTH``         16
=====================  ==========================================================================================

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
``message_slice.gds`` (run 64)              61,626,490            a4e5d9d7a401f482f89cd7dfca69e45abab535289288ce8f72eaa15fe3faabce
``message_slice.spef`` (run 64)             73,706,331            c2820212be4ac2f6fdd5b783eb62801b62b20dacd3b519f88d15ef7ff9da4597
``clownfish_gs.gds`` (run 64)               89,375,180            1cafa317c6d7d18b549607fce9bf91c27970d9309f458a0e772273392c3e27d8
``clownfish_gs_slow.spef`` (run 64)         27,247,801            98b7358b77489de1a283ee74e4810e6afb5ae2d77c2d1a1376827e69b0e7c31f
``clownfish_gs_fast.spef`` (run 64)         27,247,801            5e998b8c6a05a5f710ea1cc394a8a44d2d27f6d21805867fff68014c890a974d
==========================================  ====================  ================================================================

Both formats carry the time at which they were written (the GDS library's dates and the SPEF's ``*DATE`` line), so each build has its own checksums: the top's slow and fast SPEF differ only in that line's seconds.
The sizes equal those of the first release build (runs 58 and 63) to the byte; those files were not kept, so whether anything besides the dates differs was not checked.

``python3 flow/handoff/checksums.py build/handoff`` prints this table for a built hand-off set.

Open items
----------

The open items are those of ``signoff/pending``, each with its figure and its run, and the known weaknesses of the verification chapter.
At release 1.0 it is the slice's utilization (58.50% against 56% within a point, which the project's ``check-shares`` fails on); a first attempt at it (runs 65 and 66) is described there.
The stages before routing leave the shift mode untimed at registers behind clock gates, which the hold ECO on the routed database repairs at both levels.
