Release 1.0
===========

Release 1.0 hands Clownfish-GS to chip integration as one hard block, ``clownfish_gs``, with its partition ``message_slice``.
The views are built by ``make handoff`` from a clean checkout of the release commit and collected in ``build/handoff``.

The release build ran in clean checkouts: the slice's stages in runs 53 to 58, and the top's stages on a copy of that routed slice in runs 62 and 63, where both levels were judged whole, with the release bars as well.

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
``message_slice.gds`` (run 58)              61,626,490            546b382af86932ef37c6f4b576a8ef7155ebef82faf6ba55229ce99327f1a491
``message_slice.spef`` (run 58)             73,706,331            2bbeee0cf12bc36553390cfe94fdb80c369550e3877da205bf456a4b4eaf2317
``clownfish_gs.gds`` (run 63)               89,375,180            3972d0814f2b2aced396d423ca4fb31276fafad06de87605dc27a3be451c14b0
``clownfish_gs_slow.spef`` (run 63)         27,247,801            33a5d4673890868b7806e121a25ee3cca9ca0db78c11941395f4e08a23d07c43
``clownfish_gs_fast.spef`` (run 63)         27,247,801            88b08369809fc1aca5f45d5991160abc958e322e3e9f83da2088e0b457b91722
==========================================  ====================  ================================================================

``python3 flow/handoff/checksums.py build/handoff`` prints this table for a built hand-off set.

Open items
----------

The open items are those of ``signoff/pending``, each with its figure and its run, and the known weaknesses of the verification chapter.
At release 1.0 they are the slice's utilization (58.50% against 56% within a point, which the project's ``check-shares`` fails on), and the end-to-end runs of ``make signoff`` and ``make handoff`` from one clean checkout, which the release build ran target by target in two clean clones.
The stages before routing leave the shift mode untimed at registers behind clock gates, which the hold ECO on the routed database repairs at both levels.
