Run 79: a metal-only ECO trial at each level
============================================

Each level's metal ECO stage was tried on a small change before the base is frozen, with the change
given as an RTL patch and as a netlist change file in ``tests/cases/``, and the trial's sign-off
checks run on the result with their own configuration (``signoff/message_slice_metal_trial.toml``,
``signoff/clownfish_gs_metal_trial.toml``) and out folder. The trial is not released.

The changes
-----------

In the interface chapter's terms (registers), the trial changes three fields:

=============  =======================  ======  ===================  ===================
Level          Register                 Field   Release 1.3          Trial
=============  =======================  ======  ===================  ===================
message_slice  ``DROPPED_LENGTH`` 0x03  [15:0]  saturates at 0xFFFF  saturates at 0x7FFF
clownfish_gs   ``GRANT_LIMIT`` 0x01     [12:0]  resets to 122        resets to 120
clownfish_gs   ``BLOCK_ID`` 0x00        [7:0]   revision 3           revision 4
=============  =======================  ======  ===================  ===================

``tests/cases/metal_trial_slice.patch`` gives the first counter of the slice's register node a limit
of its own, and ``tests/cases/metal_trial_top.patch`` changes the spine's two reset constants. Each
patch also changes the reference model (and the bench's one literal ``BLOCK_ID``), so that the bench
runs on the patched RTL. ``make metal-trial-slice-sources`` and ``metal-trial-top-sources`` apply
them to a copy of ``rtl/`` and ``tb/`` under ``build/metal_trial/LEVEL`` with a design file whose
RTL, bench and model paths point into the copy (``flow/backend/patched_design.py``), and the trial's
configuration names that design file, so that ``design``, ``bench`` and ``rtl`` read the patched
sources. ``metal-trial-*-synth`` synthesizes the copy with the level's own set-up for ``equiv``.

Deriving the netlist change
---------------------------

The top's change was read from run 75's final netlist (the top with spare cells and the revision
tie cells, built on release 1.2's slice views). ``GRANT_LIMIT`` bit 1 is the only bit that differs
between 122 and 120. Its flop takes a synchronous reset to 1 through one gate::

  _03533_ = NAND2x1 _19020_ (A=net1196 B=_03196_)
    net1196 = buffers of _03301_, QN of u_reset_control.core_reset
    _03196_ = QN of u_ring_node.out_data[1] (write data bit 1, inverted)

so D = reset | data[1]. The new D is !reset & data[1], one NOR2 of the positive reset and the
inverted data bit. The positive reset already exists as ``_13034_`` (an inverter of ``_03301_``) at
(121.6, 14.0) um, beside the flop at (121.6, 15.7) um, and group ``spare_1_0`` stands at (126.3,
14.6) um::

  add eco_grant_limit_1 NOR2x1_ASAP7_75t_R A=_13034_ B=_03196_ Y=eco_grant_limit_1_d
  connect u_spine_registers.grant_limit[1]$_SDFF_PP1_ D eco_grant_limit_1_d
  remove _19020_

The revision field needs no gate. Each bit's one load, an ``AO222`` input of the read multiplexer,
moves from the tie net that gives 3 to the one that gives 4 (bits 0 and 1 to ``low``, bit 2 to
``high``). ``make top-revision-change`` writes these three lines from the base's netlist.

The slice's change reads the counter's enable and next-state logic. The enable is
``reset | (event & !(&count))``, where ``&count`` is ``NOR2(_18900_, _18902_)`` and
``_18902_ = OR5(!count[15], !count[6], !count[7], ...)``. Replacing the OR5's ``!count[15]`` by
``count[15]`` (one inverter) makes the term ``count == 0x7FFF``. Synthesis had used the old limit
as a don't-care in bit 15's next state, ``!reset & (count[15] | (&count[14:0] & enable))``, which
no longer wraps from 0xFFFF to 0 once 0xFFFF counts on, so bit 15's D is rebuilt as
``!reset & (count[15] ^ (&count[14:0] & enable))`` from the two existing carry terms of the old
``OA21``: a NOR2 for the carry, an XOR2 with ``!count[15]`` and a NOR2 with the positive reset. The
other fifteen bits need no change, because the new enable still implies ``count != 0xFFFF``. The
change takes four spares (an inverter, two NOR2 and an XOR2) and leaves the old ``NOR2`` of bit 15
out of function, its output open. Its ``OA21`` stays in place and drives only that gate: a first
version that also took the ``OA21`` out of function left the net between the two without a driver,
and the stage stopped on it before any change (``eco: net _33684_ has 0 drivers``).

Before the stage ran, each change file was applied to the parsed base netlist and the changed
register's next state evaluated with the kit's Liberty functions against the patched RTL: 200
states of ``GRANT_LIMIT`` with and without reset, and 20,090 states and inputs of the counter,
including 0x7FFE, 0x7FFF, 0xFFFE and 0xFFFF, all equal. The same evaluation showed that the
inverter alone leaves one difference (0xFFFF with an event gives 0x8000 instead of 0).

Top result
----------

The stage ran on a copy of run 75's top. Run 75's final stage had stopped on two M5 shapes of the
H's centre net (``clknet_htree_centre``) below M6 and deleted its database, so the base's
``final.odb`` was written by the final stage's own first steps (fill, supply connection,
``write_db``), whose DEF is byte-identical to run 75's ``final.def``. The trial's final stage
stopped on the same two shapes, and its database was written the same way.

::

  metal_eco: eco_grant_limit_1 (NOR2x1_ASAP7_75t_R) on spare_1_0_nor2_0 (NOR2x1_ASAP7_75t_R), 13.4 um from its nets' centre
  metal_eco: net _03533_ has no pins left and goes
  metal_eco: 1 spares used, wires of 10 nets made again
  same_base: 21 base layers, same; M1 of the V1 vias (routing) differs in 30 areas

The detailed router went from 23 violations to 0 in three iterations, with no antenna violation.
The final stage's timing equals the base's at every corner (setup +32.0 ps and hold +9.4 ps at SS,
hold +4.3 ps at FF).

Sign-off's slack check read setup +34.6 ps and hold +4.4 ps on the trial (``setup_slack_ns=0.034613
hold_slack_ns=0.00435``), with the base's cell area (2,545.2 um2), since the change only reconnects
cells that were already placed.

========================  ==========================================================
Check                     Trial of the top
========================  ==========================================================
design, bench             pass, 16 of 16 runs on the patched RTL
equiv                     pass (6 of 6), against the patched RTL's synthesis
rtl                       pass (6 of 6), against the patched RTL
structure                 pass (7 of 7)
frozen                    pass (3 of 3): base layers, pins, outline against the base
placement                 pass (4 of 4)
routing                   pass (6 of 6)
drc                       pass (3 of 3), on 111 of the die's 552 windows drawn at random
lvs                       pass (7 of 7), the metal traced to the cells' pins
slack                     pass (36 of 36)
antenna                   not applicable (the kit has no antenna rules)
lock                      pass in a copy with the locked limits beside it
========================  ==========================================================

Slice result
------------

Run 76's routed slice with its spare groups was not finished when this record was written, so the
slice's change was tried first on a stand-in: run 73's final slice with two groups of spare-like
cells (an inverter pair, NAND2, NOR2, XOR2 and others) put into its filler space beside the register
node, at (6 to 11, 15 to 28) um. Its netlist names are run 73's, which run 76's synthesis repeats
exactly, so the change differs only in the positive reset's buffer net (``net3889`` in run 73,
``net4058`` in run 76's global route). ``tests/cases/metal_trial_slice.txt`` carries run 76's name.

::

  metal_eco: eco_count_high (INVx1_ASAP7_75t_R) on spare_test1_invx1_2 (INVx1_ASAP7_75t_R), 9.5 um from its nets' centre
  metal_eco: eco_count_carry (NOR2x1_ASAP7_75t_R) on spare_test0_nor2xp33_5 (NOR2xp33_ASAP7_75t_R), 8.9 um from its nets' centre
  metal_eco: eco_count_toggle (XOR2x2_ASAP7_75t_R) on spare_test0_xor2xp5_10 (XOR2xp5_ASAP7_75t_R), 6.7 um from its nets' centre
  metal_eco: eco_count_next (NOR2x1_ASAP7_75t_R) on spare_test1_nor2xp33_5 (NOR2xp33_ASAP7_75t_R), 18.0 um from its nets' centre
  metal_eco: net _07412_ has no pins left and goes
  metal_eco: 4 spares used, wires of 10 nets made again

In run 76's floorplan the counter's flops lie at the west edge, x 0 to 4 um and y 22 to 26 um, and
the nearest groups are ``spare_0_0`` at (12.2, 13.5) um and ``spare_0_1`` at (12.2, 40.5) um, each
with the two NOR2, two inverters and the XOR2 that the change needs, about 20 um of new wire away.

On the stand-in the stage mapped the four cells and began the incremental detailed route, which
took over 25 minutes at two threads (the top's took about 10 minutes at three). Its final stage,
GDS, views, base comparison, abstract comparison and the trial's sign-off checks had not finished
when this record was written, and the slice's trial on run 76 had not started.

What was not run
----------------

- The slice's trial on run 76's routed slice: ``make metal-trial-slice
  METAL_TRIAL_SLICE_BASE=<run 76's back-end folder>`` once its final database exists, after
  ``net4058`` is confirmed in its final netlist as the positive reset's net at ``_68441_``'s A pin.
- ``make metal-trial-top`` and ``metal-trial-slice-eco`` as make targets: both call the metal ECO
  stage's targets (``slice-metal-eco``, ``top-metal-eco``, ``top-revision-change``), which this
  checkout does not have yet. The top's trial ran the stage's scripts by hand with the same inputs.
- The top's final stage stops on run 75's two stray shapes of the H, so ``make metal-trial-top`` on
  run 75 stops there too. A base whose own final stage passes avoids it.
- Gate simulation, coverage, mutants, crossings and the electrical checks of the trial netlists.
  ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 only.
