Run 78: the ECO library and the metal-only ECO stage tried on release 1.2's routed databases
============================================================================================

Checkout: release 1.2 (run 73) with the ECO library (``flow/backend/eco_library.tcl``), the metal-only
ECO stage (``flow/backend/metal_eco.tcl``, ``flow/backend/eco_change.py``) and the base comparison
(``flow/handoff/same_base.py``), three threads a session, on copies of run 73's databases. Release
1.2 has no spare cells, so each trial first put a few test spares into the filler space of its copy;
those databases are trials only. The trials on the spare cells that release 1.3 places, with the
revision field moved and sign-off in a configuration of their own, are still to run.

The ECO library
---------------

The hold and slew ECOs now take the opening of the routed database, the lock, legalize and reroute
block and the driver check from one sourced file instead of three near copies. Both were run again on
run 73's databases and gave the same result:

=========================================  =======================================================
Stage, input                               Result against run 73
=========================================  =======================================================
top's slew ECO on ``09_route_hold.odb``    same 44,675 instances, masters and places, same DEF with
                                           its routing (find 61 s, apply 19.7 min)
top's hold ECO on ``09_route_eco.odb``     same 44,673 instances and DEF, 113 delay cells (16 min)
``make top-slew-eco-bad``                  still stops on a net with no driver and one with two
=========================================  =======================================================

The stage
---------

A change is a text file of added cells with their master and connections, moved pins and cells
removed from the function, written by ``eco_change.py`` from the base's final netlist and the changed
one. The stage maps each added cell onto the nearest unused spare of its function, lifts the
do-not-touch mark on what it uses, moves the pins, destroys and routes again only the touched nets,
and writes the database, netlist, parasitics, GDS and views through the level's final stage. It
stops if a touched net has other than one driver or a used spare an open input.

Trial changes, each a register bit's reset value from 0 to 1 (an inverter and a NAND2 on the D pin)::

  add eco_coalesce_hold_inv INVx1_ASAP7_75t_R A=_18980_ Y=eco_coalesce_hold_n
  add eco_coalesce_hold_nand NAND2xp5_ASAP7_75t_R A=eco_coalesce_hold_n B=net5006 Y=eco_coalesce_hold_d
  connect u_registers.coalesce_hold[0]$_SDFF_PP0_ D eco_coalesce_hold_d
  remove _51977_

===============================  ======================================  =======================================
Figure                           top (``GRANT_LIMIT`` bit 0)             slice (``COALESCE_HOLD`` bit 0)
===============================  ======================================  =======================================
spares used, nets routed again   2, 5                                    2, 5
router's violations              7, then 0                               123, 112, 112, then 0
setup at SS, hold at FF          +47.6 ps, +4.4 ps (as run 73's final)   +5.4 ps, +9.3 ps (run 73: +9.8 ps)
base comparison                  same on 21 base layers                  same on 21 base layers
abstract                         identical to run 73's                   identical to run 73's
time                             20 min                                  71 min (3.4 CPU hours, 14.2 GB)
===============================  ======================================  =======================================

The stage's second run on the top gave an identical DEF. ``make top-metal-eco-bad`` sees it stop on a
change that gives ``crd_valid`` a second driver.

The base comparison
-------------------

``same_base.py`` compares two GDS files' cell references (name, place, orientation) and labels in
every cell, and the merged shapes of every layer below M2: GDS layers 1, 2, 3, 7, 8, 10 to 13, 16,
17, 18 (V0), 19 (M1), 88, 97 to 99, 100, 101, 110 and 235, every datatype. It takes 70 s on the
slice and 4.5 min on the top. ``make check-same-base-fails`` sees it reject a copy with one cell
moved by a site and a copy with one M1 shape moved by half a row. The databases are compared by
sign-off's ``[frozen]`` check (``base_layers``).

In this kit a V1 via's M1 enclosure reaches up to 11 nm past the end of an M1 pin, so every pin that
a change connects or disconnects changes M1 (run 73's spine alone has 18,398 such enclosures).
Keeping the vias inside the pins (``-via_in_pin`` on M1) left 22 pins without an access point. The
comparison therefore takes the vias' own M1 out of the base and reports it apart (41 areas on the
top trial, 219 on the slice), and compares the cells' and the grid's M1 strictly. A metal-only change
on this block renews the masks from M1 up.

Not settled here
----------------

- The trials on the real spare cells, the revision field's change, the equivalence of the changed
  netlist with the changed RTL, and sign-off on the trial.
- A two-cell change still costs a detailed route over the whole slice (71 minutes at three threads).
- Spares are matched by function name alone, and the nearest one is chosen without timing; a removed
  cell keeps its inputs connected and so still loads its nets.
