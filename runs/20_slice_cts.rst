Run 20: slice clock tree
========================

Database: ``05_detail_place.odb`` of the slice's flow as it stood at 22:40, which was still run 02c's placement of the third slice RTL at ``RANK_DEPTH`` 32
(56,930 cells, 7,490 um2, SLVT 17.8%, worst placed slack 18.4 ps with ideal clocks).
The file's date was later than the ``RANK_DEPTH`` 16 commit, but its contents were not, so runs 20 to 22 try out the back-end stages on the earlier netlist and give no figure for the current one.
Stage: ``flow/backend/cts.tcl`` (tree) and ``flow/backend/cts_repair.tcl`` (repair), 5 threads.

Tree
----

The register files' six clock pins were taken off ``clk`` before the tree was built and joined to the
nearest leaf of the register tree afterwards, 4.6 to 9.2 um from the pins.
Clock wires were estimated on M5 (``set_wire_rc -clock -layer M5``), with BUFx12 buffers only.

::

  [INFO CTS-0011]  Clock net "clk" for macros has 41 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 4282 sinks.
  [INFO CTS-0011]  Clock net "ring_clk_regs" for registers has 10 sinks.
  Total number of Buffers Inserted: 714.

The tree builder puts the 40 clock gates on the macro tree, so each gate is clocked about 160 ps ahead
of the registers that drive its enable.

=========================================  ===============  ===============
Figure after the tree (placement RC)       SS               FF
=========================================  ===============  ===============
``clk`` insertion, mean (earliest-latest)  343 (325-373)    190 (179-207)
``ring_clk`` insertion, mean               150 (140-153)    84 (80-85)
setup worst slack / total                  -66.6 / -3617.5  290.4 / 0
hold worst slack / total                   -79.7 / -9521.2  -59.3 / -12577.3
=========================================  ===============  ===============

All figures in ps. The worst setup endpoints are the clock gates' ``ENA`` pins in ``u_slot_flags``, and
the worst hold endpoints are the header inputs' first registers in ``u_intake`` (port minimum delay -20 ps)
and the register file data inputs.

Setup repair did not converge
-----------------------------

``repair_timing -setup`` on 618 endpoints printed no row after iteration 0 in 17 minutes.
A stack sample showed it in ``Search::findRequireds`` under ``repairSetup_Legacy``, and a probe session
measured 25 to 31 s for one full timing update of the slice, with the port delays against the clock
tree's mean arrival and with plain clocks alike. The run was stopped, and setup repair was taken out of
the clock-tree stage. Hold repair alone (``cts_repair.tcl``) runs at about ten moves a second.
The first hold run stalled at a total of -516.7 ps (worst -17.4 ps against a 10 ps margin) while still
adding buffers, so it was stopped and rerun with ``-max_iterations 700``.

Hold repair may not trade setup
-------------------------------

The rerun with ``-allow_setup_violations`` ended with slack as below (904 hold buffers, 92.2 um2,
1.18% of the cell area):

::

  cts: slow setup worst slack -164.3 ps, total negative slack -209586.7 ps
  cts: slow hold worst slack 4.2 ps, total negative slack 0.0 ps
  cts: fast hold worst slack -16.9 ps, total negative slack -485.0 ps

The worst path starts at ``scan_en``, where repair had put an ``HB4xp67`` (149 ps) ahead of the
enable's buffer tree, so every scan flop's ``SE`` pin lost that much. That tree is itself a chain of
about 30 ``load_slew`` buffers in series from placement, about 640 ps from the port to the
furthest ``SE`` pin, so ``scan_en`` has almost no setup slack in the functional mode.
The database was set aside (``06_cts_allow_setup.odb``) and hold was repaired again with
``-setup_margin 0`` instead.
