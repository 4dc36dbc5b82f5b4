Release 1.0
===========

Release 1.0 hands Clownfish-GS to chip integration as one hard block, ``clownfish_gs``, with its partition ``message_slice``.
The views are built by ``make handoff`` from a clean checkout of the commit below and collected in ``build/handoff``.

=====================  ==========================================
Item                   Value
=====================  ==========================================
version                1.0
commit                 to be filled at release
sign-off state         to be filled at release
``RANK_DEPTH``         16
=====================  ==========================================

Contents
--------

==================================================  =================  ==============================================================
File                                                Level              Contents
==================================================  =================  ==============================================================
``final.gds``                                       both               layout, with the register file as an empty cell because the kit gives it no layout
``message_slice.lef``                               ``message_slice``  abstract with pins and blockages
``clownfish_gs.lef``                                ``clownfish_gs``   abstract with pins and blockages
``*_slow.lib``, ``*_typical.lib``, ``*_fast.lib``   both               timing models at SS, TT and FF
``final.v``                                         both               routed netlist with scan chains, without fill and tap cells
``final.spef``                                      ``message_slice``  extracted parasitics, one file for both corners
``final_slow.spef``, ``final_fast.spef``            ``clownfish_gs``   extracted parasitics for each corner
``func.sdc``, ``shift.sdc``                         both               constraints of the functional and the scan shift mode
``budgets.tcl``                                     ``message_slice``  port budgets that the slice's SDCs read
``htree.tcl``                                       ``clownfish_gs``   the script that rebuilds the H-tree from the placed top database
==================================================  =================  ==============================================================

The integration notes of this specification go with the views.
They mark every figure that rests on the register file's single typical view (its timing, its power and the IR drop that follows) as an estimate.

Checksums
---------

=========================================  ====================  ==========================================
File                                       Size (bytes)          SHA-256
=========================================  ====================  ==========================================
``message_slice/final.gds``                to be filled          to be filled at release
``clownfish_gs/final.gds``                 to be filled          to be filled at release
=========================================  ====================  ==========================================

Open items
----------

The open items at release are those of ``signoff/pending`` at the release commit, each with its figure and its run.
They are copied here at release, together with the run records of the release build.
